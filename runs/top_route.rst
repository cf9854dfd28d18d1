.. ============================================================================
.. top_route.rst  --  run record, top clock trees and global route
.. ============================================================================

=====================================
Top Clock Trees and Global Route
=====================================

The build folder was empty at the start of these runs, so the tile was
rebuilt from its committed flow before the top could take its views.

1. Tile rebuilt and signed off again
====================================

tile-route-3 is ``make tile`` on commit 567ed76, 8 threads, from synthesis
to GDS and the three Liberty views in 2 h 37 min. Its figures equal those of
tile-route-2 to the digit: setup +8.2 ps at SS, hold +1.0 ps at FF, clock
tree 228.0 to 337.1 ps at SS (skew 109.0 ps), 54.4% utilization.

tile-signoff-4 is ``signoff run signoff/hiz_tile.toml -j 4 --out
build/signoff/hiz_tile_full`` on that database: **SIGNOFF PASS hiz_tile**,
27 checks passed, drc on 36 of 143 windows (the command's default draw).
Figures as recorded in runs/signoff.csv for tile-signoff-3 (setup
+8.153 ps, hold +1.042 ps, 10.02 mW).

2. Clock tree: where the insertion delay went
=============================================

top-cts-3 is ``make cts-top TOP_TILE_VIEWS=cts`` on commit 567ed76 (the
tile's views after its clock tree). The tree figures were::

  tree core_clk slow  insertion 396.3 to 987.5 ps, mean 846.5 ps, skew 591.2 ps
  tree core_clk fast  insertion 463.3 to 303.7 ps, mean 526.5 ps
  RSZ-0046 Found 5122 endpoints with hold violations.
  RSZ-0032 Inserted 5056 hold buffers.

Reading the clock path to a register showed the cause: the builder put the
eight tile pins on a macro tree of their own (290 ps from the mux to the
pins) and then delayed the whole register tree by 16 delay buffers (380 ps)
at its root, to meet the tiles' internal latency. At 850 ps of insertion
the early and late derates alone part a port's reference register from a
late capture register by about 50 ps at the fast corner, which is the hold
that 5,056 buffers then bought back.

A second reading (probes on the tree before repair) showed that the clock
gates were clustered up to 250 um across (CTS-0029), so one leaf buffer
drove gates half a spine apart: 118 to 155 ps on that wire, and branches 94
ps apart at FF against 20 ps at SS.

The changes in commit 0178766 (the probes ran them on top-cts-3's placed
database before they were committed):

- the tile clock pins are detached while the tree is built, then hung on a
  branch of their own along the spine (a buffer a column, a buffer a side
  at the mux, repeaters), columns trimmed to the latest, and the branch or
  the register tree delayed at its root so that the tiles' registers (pin
  plus the view's mid internal latency) meet the top's mean;
- clock gates clustered as registers are (20 sinks, 40 um), levels below
  them balanced, and branch balance run four times;
- the clock muxes upsized from AO21x1 to AO21x2 (105 ps slew at the root);
- ``repair_design`` after the tree, for the scan wires stitched after
  placement's repair (``scan_in[32]`` reached its first flop with a 1.7 ns
  slew).

On the same placed top, the hold-violating endpoints before repair fell
from 5,122 to 2,218, and the mean insertion from 846.5 to 629.5 ps at SS.
Of the 2,218: 1,134 are chain links (Q to SI), 700 are quad data inputs
(worst -84.7 ps), 93 other register pairs.

3. Global route: where the room runs out
========================================

Probes ran ``global_route`` with three congestion iterations on the placed
and stitched top (``4_2_scan_out``), tile views from its clock tree stage:

.. list-table::
   :header-rows: 1

   * - Adjustment
     - M2
     - M4
     - M6
     - M7
     - Total overflow
   * - 0.25 on M2 to M7
     - 4,386
     - 4,132
     - 20,161
     - 4,945
     - 34,030
   * - M2 0.25, M3 0.2, M4-M5 0.15, M6-M7 0
     - 3,271
     - 707
     - 2,246
     - 4,243
     - 10,628

Most of the overflow is horizontal, in the reserved M6 bands over the tiles
(the only horizontal layer there) and in the spine, at x = 100 to 200 um and
300 to 420 um, where the link, result and configuration buses of four tiles
run side by side. The configuration nets (north_cfg, south_cfg: 78 bits to
four tiles each) and the link data are the named nets met most often in the
overflowing gcells; the unnamed repair and port buffer nets outnumber them.
Many vertical overflows sit in gcells with no capacity at all, the row that
straddles a tile edge, where the tile's obstruction covers the gcell though
its pins can be reached.

4. Routed-view runs of the top
==============================

top-route-1 is ``make top`` on commit 0178766 with the routed tile's views
(tile-route-3), 6 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-route-2
   * - Core tree, SS
     - 422.9 to 726.5 ps, mean 601.9 ps
     - 421.7 to 726.5 ps, mean 601.3 ps
   * - Core tree, FF, mean
     - 392.2 ps
     - 392.0 ps
   * - Tile branch
     - 4 delay buffers at its root (tiles' registers 524.8 ps, top mean
       612.3 ps, view latency 196.3 ps)
     - same
   * - Functional hold buffers
     - 2,310
     - 1,625
   * - After the tree, SS setup / FF hold
     - -58.2 ps / -3.9 ps
     - -59.3 ps / -4.4 ps
   * - Shift hold buffers
     - 5,813
     - 4,495
   * - Global route
     - stopped after more than 20 min in the first congestion iteration
     - stopped in the same way (see below)

top-route-2 is the same on commit 63f6ec6. In top-route-1 the shift mode's worst hold was -142 ps: the scan clock ran
unbuffered from its gate at the die's corner to both muxes (374 um to the
core mux, whose delay on that slew was 356 to 397 ps). Commit 63f6ec6 puts
eight repeaters on those wires (top-route-2), and the core mux's delay fell
to 26 to 30 ps. The shift hold misses left before repair are the inputs
(quad data -57.7 ps, depth-cache read data -50.4 ps at the tile pins): a
split clock gate (``u_steer...u_icg_2``) drives its branch's root across a
long wire (111 ps on its GCLK), so its registers stand about 55 ps after the
mean.

The global route of top-route-2, with five congestion iterations, was
still in the first of them after 20 minutes, as in top-route-1. Probes on
its database after the trees (``4_cts``) found the cause:

.. list-table::
   :header-rows: 1

   * - Probe, on the top after its trees
     - Congestion iterations
     - Time
     - Overflow
   * - as built (one iteration), before the trees (``4_2_scan_out``)
     - 1
     - 23 s
     - 31,407
   * - as built (one iteration), after the trees
     - 1
     - 23 s
     - 32,292
   * - as built, three iterations
     - 3
     - restarted its iterations over and over; stopped after 15 min
     - \-
   * - clock nets without the builder's non-default rule (336 nets)
     - 3
     - 2 min 6 s
     - 9,013
   * - the same, five iterations
     - 5
     - 3 min 2 s
     - 6,988 (M2 683, M4 807, M6 1,222, M7 4,054)

The trees and hold buffers add little overflow (31,407 to 32,292 after one
iteration); the tree builder's double-spacing rule on the clock nets is
what kept the congestion iterations from ending. Commit 99c0b3d takes the
rule off before the route. top-route-3 (``make grt-top`` on that commit)
loads both corners and the constraints before routing, so its route is
timing-driven; it had not reported after 30 minutes, against 3 minutes for
the probe without timing, and was stopped for the record. Its timing at
global route is therefore not measured.

5. Open
=======

- The top has no routed database, no GDS, and no sign-off run; nor have the
  project's own checks run on a final top netlist (clamps, scan shift,
  power-off and reset simulations, flat timing).
- The global route stage itself: the probe without timing converges to
  6,988 overflows in five iterations, the stage with timing loaded did not
  report in 30 minutes. Next: route with the critical-net share at 0 or
  before the constraints are read, then repair on its parasitics.
- Horizontal room along the spine and over the tiles' bands does not carry
  the buses as placed. The next step is to read the congestion per net
  class and cut horizontal demand at its source (the configuration copies
  and result stations beside each tile column rather than in one place,
  the tile pins ordered so that each bus runs to its own column), then judge
  it at global route on the placed top, before the tree.
- Split clock gates need placing at their registers (111 ps on one GCLK),
  which is most of the port registers' spread.
- The tile view's internal latency (163 to 230 ps, rise, SS) is below the
  tile's own tree figure (228 to 337 ps); flat timing will show which the
  top should be balanced to.
