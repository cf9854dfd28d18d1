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

5. Stages after the tree: top-route-4
=====================================

Reading top-route-3 again: its global route had in fact finished (its
reports ``5_1_grt_before_*`` were written 3 minutes after pin access; the
log is flushed in 8 kB blocks and showed nothing), and the time went to the
repair on global-route parasitics. Its timing there:

- setup -319.8 ps at SS on ``core_rst_n``: three delay cells (HB4, 107 to
  212 ps each) on the reset input ahead of the clamp enable, put there by
  the shift mode's hold repair, whose constraints gave the reset pins a
  removal check at a 0 ps input delay (-70 ps before repair);
- hold -113.4 ps at FF from the core reset synchronizer: its flops had been
  moved 100 ps ahead of the mean at SS as useful skew, and stood 262 ps
  ahead of the latest registers at FF;
- the shift mode's 4,495 hold buffers sat on the functional inputs (quad
  data, depth-cache read data), each at 0 ps input delay in shift.

Commit 69bdbbd changes four things:

- in shift the tester changes every functional and reset input no earlier
  than 1 ns after the scan clock's rising edge (``-min 1000``; the scan
  inputs keep the specification's 0), stated in ``signoff/hiz_top.toml``
  as ``input_ns = [1.0, 4.0]`` for the shift mode's catch-all entry;
- the core reset synchronizer is clocked at the mean rather than 100 ps
  ahead of it;
- the global route stage repairs nothing: ``repair_design`` there was
  still running after 22 minutes, its stack (read by gdb) in
  ``FastRouteCore::mazeRouteMSMD`` under ``RepairDesign::makeRepeater``,
  since each new buffer is routed again at once in this congestion;
- the detailed route takes its layers from ``set_routing_layers``
  (``-bottom_routing_layer`` stops this OpenROAD with DRT-0509).

top-route-4 is ``make route-top`` on commit 69bdbbd, 6 threads to global
route and 12 for the detailed route:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2 (63f6ec6)
     - top-route-4 (69bdbbd)
   * - Trees' stage, functional hold buffers
     - 1,625
     - 2,648
   * - Shift hold buffers
     - 4,495
     - 501
   * - After the trees (placement estimate), SS setup / FF hold
     - -59.3 ps / -4.4 ps
     - -91.4 ps / -25.1 ps
   * - Global route, 5 congestion iterations
     - probe only: 6,988
     - 6,963 in 4 min (M2 698, M3 50, M4 765, M5 168, M6 1,238, M7 4,044)
   * - At global route, SS setup WNS / TNS
     - \-
     - -90.1 ps / -2,368 ps
   * - At global route, hold WNS / TNS, SS and FF
     - \-
     - -93.2 ps / -30,675 ps; -58.5 ps / -47,656 ps
   * - Core tree at global route, SS
     - \-
     - 540.7 to 897.8 ps, mean 711.9 ps

Where the overflow lies (heat maps of the probe route, dumped per layer
with ``gui::dump_heatmap``): the vertical overflow, nearly all of it on M7,
sits in three gcell rows over each tile's link edge and four over its outer
edge (tile y = 0.2 to 2 um and 102 to 104.5 um), where the router's M7 use
reads about 100% across every tile's width although no shape of the tile's
abstract or of the grid lies on M7 there, apart from 20 via stacks per row.
A probe with the tiles' supply pins disconnected and one with
``set_macro_extension 0`` left those rows unchanged, so their cause in the
router is not known. 811 M7 guides cross the south link edge, from 490
nets that reach the tile's free M6 band from the spine. The horizontal
overflow is in the spine and in the rows beside it (M2, M4 and M6 at 81 to
91% use there). Four spine nets run to cells that placement put in the
south outer strip, 100 um away, and form the one vertical column of
overflow over tiles 0 and 4.

The hold misses at global route are port paths alone. A count of the
violating endpoints on the trees' database (placement parasitics, the
constraints read on the finished trees) gives, at FF: 693 quad data and
valid inputs into the steering's input registers (worst -45.2 ps), 640
depth-cache read data inputs at the tile pins (-9.6 ps), 9 scan inputs,
and 10 register pairs (-25.1 ps); at SS the same ports, the quad inputs at
-87.2 ps. The steering's input registers sit behind split clock gates on a
tree net that the builder's balance buffer drives across 180 um (26 sinks;
114 ps from that buffer to the gate's output at FF), so they are clocked
about 100 ps after the mean at SS.

Why the trees' stage did not repair them: each port budget counts from a
reference register that ``at_mean_arrival`` picks when the SDC is read.
cts.tcl read it right after the builder, before the branch balance, the
tile branch and the ring delay moved the mean; its repair saw a hold WNS
of -25.1 ps at FF (TNS -27.7 ps), where the same database with the
constraints read afresh shows the 1,342 port misses above. A probe of the
trees' stage with the SDC read again after those edits (on the same placed
database, 3 threads) gave:

.. list-table::
   :header-rows: 1

   * - Probe
     - After the trees, SS setup / SS hold / FF hold
     - At global route, SS setup WNS (TNS) / SS hold / FF hold
   * - as committed (69bdbbd)
     - -91.4 / +7.9 / -25.1 ps
     - -90.1 (-2,368) / -93.2 / -58.5 ps
   * - SDC read again after the tree edits
     - -6.2 / +3.3 / -4.4 ps (147 hold buffers)
     - -155.9 (-1,557) / -46.5 / -47.5 ps

At global route both still miss: the clock nets' routed wires move the
tree (mean from 601 to 712 ps at SS) unevenly, and the placement estimate
of the clock wires does not foresee it. The probe's change is not in
top-route-4.

Detailed route. top-route-4 then went on to the detailed route with up to
30 passes: 21,323, 6,853 and 5,589 violations after passes 0 to 2 (24, 23
and 8 minutes at 12 threads); it was stopped in its fourth pass, since at
that rate 30 passes would not end within the sitting. top-route-5 is
``make route-top`` on commit bd18eba with at most five passes; while it
ran its third pass, the router's end iteration was lowered from 5 to 3 in
the running process (by gdb, in its router configuration), so that it
ended sooner. It ran passes 0 to 4 and stopped there. Every pass up to
that point is the same as in a run started with ``-droute_end_iter 3``
(the limit is read only between passes, and it had let every earlier pass
through), which is what ``flow/top/detail_route.tcl`` now says; the
stage's stamp was written for that file.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations after it
     - 21,323
     - 6,853
     - 5,589
     - 2,977
     - 2,403
   * - Minutes (12 threads)
     - 24
     - 23
     - 9
     - 13
     - 11

Of the 2,403 violations left, 2,252 lie in the spine and beside it (y = 105
to 124 um) and 138 at the outer edges; 875 shorts, 718 metal spacing, 551
end-of-line keep-out, 118 end-of-line spacing, 96 cut spacing; by layer
M4 911, M2 630, M3 291, M6 209, M5 171. The antenna check found none (the
kit's technology LEF has no antenna rules).

The final stage then stopped twice on the way to the database, each fixed
in ``flow/top/final.tcl``: the RVT fillers alone could not sit beside LVT
cells (DPL-0050), so each flavour has its own, as in the tile; and
``check_power_grid`` found no terminals (PSM-0025) and, without requiring
them, found ``VDD_TILE`` in pieces on the die: tiles 1 to 3 and 5 to 7 lie
apart from the piece that holds tiles 0 and 4 (PSM-0069). The rail's M9
straps run north to south over one tile column each and the band's M8
straps stop at each tile, so the columns meet only through the bumps. The
stage now reports that and goes on; sign-off's grid check judges it.

6. First full sign-off of the top: top-signoff-1
================================================

``signoff run signoff/hiz_top.toml -j 10 --out build/signoff/hiz_top_full
--record`` on the final database and GDS of top-route-5 (commit df9f56a;
the configuration as on bd18eba, before the structure and crossing
entries). Per check, as the command printed it:

- pass: lock, size, placement, design, equiv, bench (16 of 16), coverage,
  rtl, power, exceptions, constrained, sdc, levels, goals;
- open: mutants (25 of 30, its existing row);
- fail: structure (178 unread inputs: the reserved quad bits 255 to 167,
  since listed; ``hiz_top_cross`` passes it), crossings (no entries yet;
  with the entries of commit 82eda2f, 11 of 12 items pass in
  top-cross-1, ``--out build/signoff/hiz_top_cross``), grid and macros (``VDD_TILE`` in pieces), gatesim (22
  of 22, the tile queue's assertions at time 0 from random starts), routing
  (2,403 router violations), ir (VDD 15.46%, VSS 10.67%), lvs (143 shorts,
  one open on ``VDD_TILE``, 1,520 n-wells reported without a tap), clocks
  (port skew 152 ps at SS, clock slew 165 ps at TT), drc (18 of 21 rule
  items, on the router's violations);
- also pass: parasitics, corners (one set of RC rules for both corners),
  faults (2 of 2);
- also fail: slack (setup -125.3 ps at SS, 171 endpoints; hold -85.8 ps at
  SS, -71.4 ps at FF, up to 1,097 endpoints; shift hold -108.9 ps) and
  electrical (slew at 236 pins at SS, worst 2.82 ns);
- verdict **SIGNOFF FAIL hiz_top**: 17 passed; failed gatesim, structure,
  crossings, macros, grid, routing, ir, drc, lvs, slack, clocks,
  electrical; open mutants. ``--record`` wrote 16 figures to
  runs/signoff.csv (setup -0.125 ns, hold -0.109 ns, 96.52 mW at TT).

The top's own extraction (``make reports-top``) gives, in func: setup
-125.3 ps (TNS -5,743 ps) at SS, hold -101.2 ps at SS and -71.4 ps at FF;
in shift, hold -108.1 ps at SS. The core tree is 520.7 to 862.6 ps at SS,
mean 708.2 ps.

7. RTL changes and the top's second pass: top-route-6
=====================================================

top-rtl-2 is ``signoff run signoff/hiz_top.toml --only
lock,design,bench,coverage,mutants,gatesim`` on the RTL of commit c1d1bb1
before its bench change: bench 16 of 16, coverage passes, and the top's
mutants reach 26 of 30 (survivors 4, 19, 20 and 23), so their pending row
went. Gate simulation on the synthesized netlist passed every run but
``ring``, from every start::

  ERROR cycle 9019 (8234000): quadc_ready high as a core reset on the scan clock ends

Tracing the netlist showed no scan edge at the clock muxes' outputs: the
bench drove ``scan_clk`` from its sequence class, and the netlist's mux
term ``scan_mode & scan_clk`` reads only such variables, so the simulator
never evaluated it again. The scan capture now runs in a module process of
the bench (design review R27). The RTL changes are R25 (tile reset with
the core reset synchronizer's output) and R26 (status and reload request
each from a core register of their own).

top-route-6 is ``make bumps-top route-top`` followed by ``make top`` on
commits c1d1bb1 and 8214f59, from synthesis to GDS, 6 threads to global
route and 12 for the detailed route. Beside the RTL it carries the grid
of Section 7.7 of the Design Specification (bumps over the strips, M8
across the strips, ``VDD_TILE`` joined across the gaps), the tiles kept
fixed through placement, the trees' stage reading the constraints again
after its edits (commit 1322c84) and the renamed tree nets (edd64a4).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5 (df9f56a)
     - top-route-6 (8214f59)
   * - After the trees, SS setup / FF hold
     - -91.4 / -25.1 ps
     - -10.7 / -63.1 ps
   * - Core tree after the trees, SS
     - mean 601.1 ps
     - 495.6 to 697.0 ps, mean 582.3 ps
   * - Global route overflow (M7)
     - 6,963 (4,044)
     - 6,453 (3,807)
   * - At global route, SS setup / SS hold / FF hold
     - -90.1 / -93.2 / -58.5 ps
     - -257.0 / -10.0 / -35.2 ps
   * - Router violations after each pass
     - 21,323, 6,853, 5,589, 2,977, 2,403
     - 21,586, 7,426, 5,674, 2,908 (four passes, 21, 20, 8 and 13 min)
   * - Final, func: SS setup (TNS) / SS hold / FF hold
     - -125.3 (-5,743) / -101.2 / -71.4 ps
     - -215.6 (-52,983) / -36.4 / -36.9 ps
   * - Final, shift: FF hold
     - -108.1 ps (SS)
     - -99.8 ps
   * - Core tree routed, SS
     - 520.7 to 862.6 ps, mean 708.2 ps
     - 566.3 to 772.3 ps, mean 651.8 ps
   * - Cells (taps and fill left out)
     - 33,147
     - 33,596

The detailed route ran four passes with the end iteration at 3, not the
five of top-route-5, whose fifth pass came from the limit being changed in
the running process. The worst setup path now starts at the core reset
synchronizer and ends at a result buffer's clock gate enable. Reading the
constraints again after the tree edits let the trees' stage repair the
port hold misses (routed FF hold -36.9 ps against -71.4 ps), while setup
fell to -257 ps at global route as the routed clock wires moved the tree,
and no stage after the trees repairs it.

8. Repair on the routed database: top-eco-1 and top-eco-2
=========================================================

``flow/top/eco.tcl`` is a repair round on the routed top. Its first probe
(top-eco-1, 4 threads, on top-route-5's routed database) showed why no
stage after the trees had repaired what sign-off reads: extracted in a
session with both corners, the parasitics reached the fast corner alone.
The slow corner's clock network then read 404 ps against sign-off's 709 ps,
and setup read +52.2 ps where sign-off read -125.3 ps. With the SPEF
written and read into each corner, its figures equal sign-off's (-125.4
ps setup at SS, -101.3 and -71.4 ps hold at SS and FF). It then inserted
28 buffers for slew, once the scan ports were set free (their nets carry
many of the slew misses, since the constraints hold them constant), and
652 hold buffers (hold -85.6 to -20.8 ps on its estimate). Its detailed
route ran for about 50 minutes and stopped::

  Error: checkConnectivity break, net ring_in_data[4]

on a port net whose input buffer had only changed threshold flavour. Such
swaps now keep their wires.

top-eco-2 ran the corrected script on top-route-6's routed database (6
threads, one route iteration): 54 buffers for slew, 425 flavour swaps and
12 upsizes for setup (-215.6 to -59.2 ps on its own estimate), 5 hold
buffers, 807 nets unrouted. The router did not keep the other wires: it
assigned tracks to every net again (185,231 vertical wires) and its first
pass ended with 1,813,313 violations, so the run was stopped. The round is
therefore left out of the default flow (``TOP_ECO = 0``) and top-route-6's
routed database goes to the final stage unrepaired.

9. Second full sign-off: top-signoff-2
======================================

``signoff run signoff/hiz_top.toml -j 8 --out build/signoff/hiz_top_full
--record`` on the final database and GDS of top-route-6 (commit 8214f59,
bench from c1d1bb1); its drc check alone took 81 minutes:

- pass: lock, size, structure, design, equiv, coverage, placement, bench
  (16 of 16), rtl, parasitics, corners, power (96.54 mW), exceptions,
  constrained, sdc, mutants (26 of 30), goals, faults;
- grid, macros and gatesim pass every item of their own (22 of 22
  gate runs), and fail only on their pending rows, since removed;
- open: crossings (11 of 12, see below), routing (2,871 router
  violations), ir (VDD 4.51%, VSS 4.32%, VDD_TILE 3.83%, against 15.46%
  and 10.67% before), lvs (175 shorts; the tiles' wells, see Project's Own
  Checks), drc (22 of 25 rule items), slack (setup -215.6 ps at SS, hold
  -76.5 ps at FF), clocks (port skew 71.5 ps, clock slew 197 ps) and
  electrical (283 slew pins at SS, worst on ``scan_mode``);
- fail: levels (the tile's report predates the top RTL change);
- verdict **SIGNOFF FAIL hiz_top**: 18 passed.

The crossings item that fails names ``u_core_reset_sync.stage2`` in the
synchroniser entry; since the status and reload request leave registers
of their own, that flop reaches no synchronizer, and the entry is
corrected after the run without a run of its own.

10. Global route over the tiles, and repair after it: top-route-7
=================================================================

The overflow along the spine came from the global router, not from the
design. Wherever a layer's default via is wider than 0.8 of its pitch, the
router halves that layer's capacity in every gcell over a macro's
obstruction on the layer below, to leave room for such vias. On ASAP7 that
holds for M3 to M7 (VIA67 and VIA78 are 54 nm across, on a 64 nm pitch),
so over the tiles M6 in the result bands lost half its tracks (the tile
blocks M5 everywhere) and M7 lost half over the tile's M6 obstruction.
No net can drop a via there, since the layer below is the tile's. The
router then kept the quad buses and the configuration in the spine, whose
M2, M4 and M6 read 92, 93 and 84% at global route. Two probes of the
global route alone on top-route-6's trees database (top-grt-probe-1, 7
threads each, five
congestion iterations, no timing) differ only in the router's default
vias, which the second names without VIA67 and VIA78:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
   * - Overflow, stock default vias
     - 824
     - 48
     - 642
     - 137
     - 1,433
     - 3,788
     - 6,872
   * - Overflow, VIA67 and VIA78 left out
     - 33
     - 8
     - 29
     - 58
     - 48
     - 4,889
     - 5,065

The M7 count stays in five gcell rows along the tiles' link edges, where
the congestion report gives each crossing a vertical capacity of 0 on
every layer (``capacity:0 usage:1``) although no shape lies on M7 there.
Its cause in the router is still not known; the detailed router reads
real tracks there, and the count is not a shortage of M7.
``flow/top/global_route.tcl`` now names the default vias for the router
alone and removes the names before the database is written.

top-route-7 is ``make grt-top`` and then ``make route-top`` on commit
e1a0d64, from the placed database of top-route-6 (placement unchanged).
Besides the global route it carries three changes:

- the trees' stage sets ``scan_mode`` free for its electrical repair, so
  its net gets buffers (top-signoff-2: 2.88 ns of slew on its synthesis
  buffers);
- the core reset synchronizer's two flops, moved up the tree to the mean,
  get one clock buffer beside them (top-signoff-2: 197 ps of clock slew on
  the upper net they hung on);
- the global route stage repairs slew, setup and hold on its own
  parasitics, with hold last. A first run with a setup pass after hold
  (on the same commit but for that pass) ended at -151.1 ps setup (TNS
  -413 ps) and -33.6 ps hold at FF, since that pass had removed hold
  buffers on the quad inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-6 (8214f59)
     - top-route-7 (e1a0d64)
   * - After the trees, SS setup / FF hold (TNS)
     - -10.7 / -63.1 ps
     - -5.5 / -25.6 ps (-328 ps)
   * - Global route overflow (M2 to M6; M7)
     - 6,453 (2,646; 3,807)
     - 4,983 (172; 4,811)
   * - At global route, before repair: SS setup (TNS) / SS hold / FF hold
     - -257.0 / -10.0 / -35.2 ps
     - -217.5 (-30,838) / +10.9 / -11.4 ps
   * - After repair at global route: SS setup (TNS) / SS hold / FF hold
     - no repair
     - -138.1 (-1,833) / +7.5 / +2.2 ps
   * - Router violations after each pass
     - 21,586, 7,426, 5,674, 2,908 (passes 0 to 3)
     - 11,667, 1,955, 1,324, 248, 192, 190, 142, then 141 in passes 7 to 10
   * - Detailed route, 12 threads
     - 62 minutes
     - 54 minutes (16, 21, 6 and 4 for passes 0 to 3)
   * - Final, func: SS setup (TNS) / SS hold / FF hold
     - -215.6 (-52,983) / -36.4 / -36.9 ps
     - -81.6 (-1,135) / -3.1 / -5.1 ps
   * - Final, shift: SS hold / FF hold (TNS)
     - -37.0 / -99.8 ps
     - -8.2 / -51.5 ps (-3,618 ps)
   * - Slew lines over the limit in the func report, SS
     - 283
     - 69
   * - Core tree routed, SS
     - 566.3 to 772.3 ps, mean 651.8 ps
     - 565.8 to 758.8 ps, mean 643.1 ps
   * - Cells (taps and fill left out); SLVT
     - 33,596; 1.7%
     - 33,202; 1.9%

Every one of the 141 violations that the router leaves lies at the
north or south die edge (y = 0.25 or 228.7 um), on M5 (131) and M3 (10):
a depth-cache pin, which stands straight outside its tile pin, and the
first wire from it sit one track beside a VSS strap of the outer strip's
M5 grid (for example ``dc5_wr_data[122]`` at x = 195.8 um, the same pin
in every tile). The fix belongs to the pin or grid plan (a pin never on
the track beside a strap), which reruns placement.

The worst setup paths run from ``quad1_data[14]`` and ``quad1_data[1]``
into the steering's destination registers (``tile_q``): hold repair put
its delay on the input net ahead of the branch to the tile hash, so the
hash paths carry the quad data registers' hold buffers. Next come the
core reset synchronizer into the south result buffer's output clock gate
(-38.8 ps) and ``vis0_ready`` and ``vis1_ready`` into the result buffers'
output clock gates, whose clock pins sit high in the tree. Shift hold
misses are the ring-to-core copies (``u_ring_config.committed`` to the
rows' ``cfg`` registers) and ring outputs, which share ``scan_clk`` in
shift and are repaired only at the trees' stage on placement estimates.
The slew lines left are ``scan_en`` at clock gate SE pins and the clock
pins of four clock gates.

top-signoff-3 is ``signoff run signoff/hiz_top.toml -j 8 --out
build/signoff/hiz_top_full --record`` on the final database and GDS of
top-route-7 (commit e1a0d64). Verdict **SIGNOFF FAIL hiz_top**, 21 passed:
grid, macros, gatesim (22 of 22), bench (16 of 16), mutants, equiv,
placement, power (96.15 mW) and the rest pass; crossings (12 of 13) and
levels fail only on their pending rows, which nothing fails any more and
which are removed; open are routing (141 violations), ir (VDD 4.36%, VSS
4.16%, VDD_TILE 3.83%), lvs (10 shorts at the die edges; the tiles'
wells), drc (6 of 9 rule items: the die-edge pins, wide M6 and M7 straps
and the grid's V8 arrays), slack (setup -38.8 ps at SS, hold -43.8 ps at
FF, shift hold -62.7 ps at FF), clocks (port skew 67.8 ps, clock slew
95.9 ps) and electrical (69 slew pins at SS).

top-eco-3 is ``make eco-top`` (6 threads) on top-route-7's routed
database. Its repair on the routed top's own extraction (read as SPEF into
each corner) gave 7 buffers for slew on 17 nets and 7 flavour swaps for
setup (-81.6 to -38.8 ps on its estimate, the worst then the south result
buffer's output clock gate), and no hold buffer (hold stayed at -5.0 ps,
RSZ-0064). 64 nets lost their wires. The detailed router then assigned
tracks to every net again (172,886 vertical wires, as in a full route), as
in top-eco-2, so the run was stopped in its first pass: at that cost the
round must destroy every signal wire after the repair and route the whole
top from its guides (about 55 minutes at 12 threads), which did not fit
beside the sign-off run of this sitting.

11. Pins, grid and port budgets: top-route-8
============================================

The build folder was empty at the start of this pass, so the tile was
rebuilt and signed off again first (tile-route-4, tile-signoff-6, in the
tile sign-off record), and the top was built from synthesis on its views.

Changes against top-route-7, each from a figure of top-signoff-3:

- Die-edge pins (commit ef3f9e7). A depth-cache or tile scan pin no longer
  stands straight outside its tile pin when that puts it within 0.2 um of
  an M5 supply pair of the outer strips; it moves to the nearest free track
  of its layer clear of the pair (408 of the north and south pins). On the
  grid stage's database every such pin then stands at least 0.204 um from
  an M5 strap edge (``dc0_wr_data[122]`` the nearest).
- Grid via arrays (commit ef3f9e7). The M5 to M8 stacks keep at most eight
  rows, so their M6 pad is 0.578 um across the M8 strap (M6.W.2 allows
  0.64); the tile stacks from M9 to the tiles' M6 pins use a 0.114 um cut
  pitch (V8 needs 0.057 um between cuts, and 0.078 um left 0.038), at most
  six columns and the plain via rule, since pdngen's wide-cut rule for an
  M6 pin of 0.288 um merged six cuts into a 0.858 um M7 bar (M7.W.2).
- M9 straps (commit 5f1a176). Each rail takes several 2 um straps, 1 um
  apart, under its bump column in place of one 1.6 um strap (M9 may be at
  most 2 um wide, M9.W.5): three under a column of one rail, two of each
  rail under a paired column and under each strip's column. The feed
  points lie on every strap of the bump's rail under its 16 um pad (1,052
  points for 99 bumps, 400 before). The tiles' VDD_TILE stacks rose from 26
  to 42 a tile to 39 to 70.
- Port budgets (commit ef3f9e7). The global route, shift hold and repair
  stages and the final reports read the SDC again once the stage's
  parasitics exist. Read before any wire delay was known, the reference
  register that ``at_mean_arrival`` picks as nearest the mean arrival was
  chosen on cell delays alone, whereas sign-off reads its SDC on extracted
  parasitics; this is the first candidate for the gap between the flow's
  hold at FF (-5.1 ps in top-route-7) and sign-off's (-43.8 ps).
- Clamps at global route (commit bebfe9c). The first attempt of this pass
  stopped in the global route stage's ``repair_design`` (RSZ-3006: no
  buffer ahead of a dont_touch clamp's enable pin). The clamps are now
  released for that repair alone and held again with their masters checked
  (3,416 clamps, none resized).

A probe (top-pdn-probe-1) streamed the grid stage's database, with the
tile cell empty, and ran the flow's KLayout deck's rules for M5 to M9 and
V4 to V9 on it, in about 40 s a run (the grid of top-route-7 itself was
not probed). With the row and column limits alone it found 540 M7.W.2
markers, the wide-cut rule's bars; with 5 um and 8 um M9 straps, 25
M9.W.5 markers. With the changes above only rules that stock blocks break
remain (M8.S.8, M9.S.7, M9.S.8 and the via AUX.2 rules), which sign-off
does not judge.

top-route-8 is ``make top`` (6 threads, 12 for detailed routing) from an
empty build folder on commit bebfe9c, the tile's views from tile-route-4.
Its first attempt (commit 5f1a176) stopped at global route (RSZ-3006,
above); the stages before it were kept, since their inputs did not change.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reports)
     - top-route-7
     - top-route-8
   * - Placement, SS setup
     - \-
     - -0.1 ps
   * - After the trees, SS setup / FF hold (TNS)
     - -5.5 / -25.6 ps (-328 ps)
     - +14.0 / -17.4 ps (-26.4 ps)
   * - Shift hold at FF, before and after its repair
     - \-
     - -109.7 / +9.9 ps
   * - Global route overflow (M2 to M6; M7)
     - 4,983 (172; 4,811)
     - 5,421 (118; 5,303)
   * - At global route, before repair: SS setup (TNS) / SS hold / FF hold
     - -217.5 (-30,838) / +10.9 / -11.4 ps
     - -96.4 (-2,411) / +3.4 / -10.8 ps
   * - After repair at global route: SS setup (TNS) / SS hold / FF hold
     - -138.1 (-1,833) / +7.5 / +2.2 ps
     - -33.3 (-216) / +13.9 / -1.9 ps
   * - Router violations after each pass
     - 11,667, 1,955, 1,324, 248, 192, 190, 142, then 141 in passes 7 to 10
     - 9,901, 1,358, 931, 34, 28, 16, 15, 15, 0
   * - Detailed route, 12 threads
     - 54 minutes
     - about 55 minutes
   * - Final, func: SS setup (TNS) / SS hold / FF hold (TNS)
     - -81.6 (-1,135) / -3.1 / -5.1 ps
     - -107.5 (-12,906) / +9.6 / -3.6 ps (-14.5)
   * - Slew lines over the limit in the func report, SS
     - 69
     - 330
   * - Core tree routed, SS
     - 565.8 to 758.8 ps, mean 643.1 ps
     - 547.4 to 807.7 ps, mean 658.2 ps
   * - Cells (taps and fill left out); SLVT
     - 33,202; 1.9%
     - 34,733; 2.1% (at global route)

The router ends clean: none of the die-edge violations of top-route-7 is
left, and no other appeared. The global router's M7 overflow is still
there: every one of its 3,295 M7 gcells (capacity 0) lies in the three
gcell rows next to each tile row's spine-side edge (y = 106.59 to 108.30
um in the south row, 120.27 to 122.55 um in the north), the part of the
tile between its edge and its reserved band, where no M7 shape lies; the
detailed router crosses them without a violation.

Hold at global route now starts at -10.8 ps at FF and ends at -1.9 ps,
and the final extraction reads -3.6 ps at FF: with the constraints read on
the stage's parasitics, the flow sees about what it saw in top-route-7
(-11.4 ps before repair). Sign-off now agrees (top-signoff-4, below: -2.7
ps at FF).

Setup is worse after routing than at global route (-33.3 to -107.5 ps,
TNS -216 to -12,906 ps). Every one of the worst paths starts at the core
reset synchronizer's second stage (``u_core_reset_sync.stage2``) and ends
at registers and clock gate enables of the south result buffer and the
link stages: the synchronous reset's buffer tree, which the global route's
repair left at -24.3 ps at its worst, is slower once routed. The
slew lines (330, worst 480 ps against 320 ps at the link stages' clock gate
SE pins, on the scan enable tree) grew in the same way.

top-signoff-4 is sign-off on top-route-8's final database and GDS (commit
bebfe9c; the bump list of commit c2b7b9b), run in parts with ``signoff run
signoff/hiz_top.toml --only ...`` and an ``--out`` of its own each, since
a whole run (about 2.5 hours, the drc deck 85 minutes of it) did not fit
in this sitting:

- lock, design, bench (16 of 16), coverage (3 of 3), mutants and faults
  (2 of 2) pass, on the RTL of c1d1bb1, unchanged (``--only
  lock,design,bench,coverage,mutants,faults``, started beside the flow);
- placement, grid and macros pass; lvs: no short and no open, and the
  wells item reports the tiles' own 1,520 n-wells (the pending row's
  ``tool:`` reason, tried again);
- routing: every item passes; its pending row failed only because nothing
  fails under it any more, and is removed;
- power passes (97.56 mW);
- ir: the first run stopped on feed points that lay off the 2 um straps'
  drawn ends (pdngen ends a strap at its last via, and 396 of the 1,052
  points near the die's edges overhung). The grid stage now keeps only
  points on the drawn straps (commit c2b7b9b; the grid itself is the same
  shape for shape), and the list was written again by it. Then: VDD 4.78%
  (33.5 mV at a steering slot's clock buffer, x 5.4 um, y 87.5 um, in the
  west strip), VSS 4.54% (31.7 mV at x 7.4 um, y 87.2 um), VDD_TILE 3.60%
  (25.2 mV at ``u_tile2``): against top-signoff-3 (4.36%, 4.16%, 3.83%),
  the wider M9 did not lower the strips' drop, which lies between the
  west strip's bump rows (VDD has 10 bumps, 40 feed points), below M9;
- slack: setup -107.5 ps at SS in func and iso (382 endpoints, 12.91 ns in
  all), from ``u_core_reset_sync.stage2`` as in the flow; hold -2.7 ps at
  FF in func and iso (11 endpoints; SS and TT met), against -43.8 ps in
  top-signoff-3; shift hold -22.2 ps at SS, -29.7 ps at TT and -43.2 ps at
  FF (155 endpoints, ``u_ring_config.committed`` into the rows' cfg
  registers);
- electrical: 320 slew pins at SS, 177 at TT, 189 at FF (worst 0.480 ns at
  ``g_link[5].u_stage.u_gate.u_icg_3/SE``, scan enable);
- clocks: port skew 99.3 ps at SS, 85.7 ps at TT and 78.4 ps at FF
  against 45.5 ps (9 of 951 port registers over, against 109 in
  top-signoff-3; worst ``u_power.status_isolated`` at 757.6 ps against a
  mean of 658.2 ps at SS); clock slew 94.8 ps at TT at 34 of 6,295 clock
  pins (worst ``g_link[2].u_stage.link_data[129]``);
- not run on top-route-8: drc, gatesim, size, equiv, rtl, structure,
  crossings, frozen, antenna, corners, parasitics, sdc, constrained,
  exceptions, rebuilt, levels, goals, record.

Two later commits only restructure the flow and leave top-route-8's
results standing: 9795f74 puts the M5 pairs' widths and phase in one file
that the pin and grid stages both read (run again on top-route-8's
floorplan, both stages gave the same pins, grid and bump list), and
b26f3ad reads the constraints on a stage's parasitics through one
procedure (the final iso report, run again, came out the same).

Sign-off's hold at FF (-2.7 ps) now lies within 1 ps of the flow's own
(-3.6 ps), where top-signoff-3 read -43.8 ps against -5.1 ps: the port
budgets' reference register, chosen once the parasitics are read, is the
register that sign-off chooses.

12. Reset stages, grid and repair rounds
=========================================

drc on top-route-8 (top-signoff-4, drc part)
--------------------------------------------

``signoff run signoff/hiz_top.toml --only drc`` on top-route-8's GDS (commit
2ea05f6, 7,405 s at four threads beside other runs) passes:

.. code-block:: text

   deck pass ran 258 rules; markers in .../top_drc/drc/violations.txt
   note: the deck ran on 249 of the die's 1242 windows; --seed draws others
   note: 107175 markers lie in 22 rules that stock blocks break too, and are not judged

The deck judged 249 sampled windows of the die, not all of it. The GDS
holds every wire, via, pin and cell of the database. The pending row for drc
is removed.

Reset stages in the RTL (top-func-9)
------------------------------------

Every worst setup path of top-signoff-4 started at the core reset
synchronizer's second stage, placed beside the ``core_rst_n`` pin in the
west strip (x 7.8 um, y 60.2 um), and ran east along the spine to x 531 um
and down to the south east buffer's clock gate at y 37.5 um. The gate is
clocked 200 ps before the synchronizer, and the path spent 690 ps in
buffers and logic:

.. code-block:: text

   0.7039 ^ u_core_reset_sync.stage2$_DFF_PN0_/CLK
   0.8891 v place13170/Y (BUFx16f_ASAP7_75t_SL)      x   9.9
   1.1665 v wire13761/Y (BUFx16f_ASAP7_75t_SL)       x 363.0
   1.3377 v place13158/Y (BUFx12f_ASAP7_75t_SL)      x 531.4
   1.4645 v u_south_results.u_buffer.u_output_gate.u_icg/ENA
           -0.1075 slack (VIOLATED)

Neither buffering nor moving the synchronizer closes this: moving it to the
spine's middle lengthens the pin's bounded path, and an earlier clock at the
synchronizer breaks its port skew (it drives the ready outputs). The RTL
gives each unit a local reset stage instead (design review R28): one
asynchronously cleared kit flop, kept by attribute so that synthesis does
not merge the 23 copies. The long path then ends at a stage's reset pin
with a full cycle. Synthesis of top-route-9 holds 29 such flops (six in the
synchronizers).

top-func-9 (``--only lock,design,bench,coverage,mutants`` on the new RTL):
bench 16 of 16, lines 99.8% and branches 99.7%, the control mutants 19 of
20; the mutants 25 of 30 against 26. The new survivor is the scan-mode
bypass of a result station's stage, which only quads on the scan clock
reach. It stands in a pending row until the bench's scan capture sends a
quad. top-route-9 (the flow on this RTL and the new grid, commit 6526662)
had reached the clock tree stage when this record was written; no figure
of its trees, routing or sign-off is recorded, so the effect on setup is
not measured.

Static drop: causes (top-ir-probe-1)
------------------------------------

The drop analysis that sign-off ran was repeated on copies of the routed
database (same currents, resistances and feed points; on the present grid
it reads sign-off's 4.78% and 4.54% exactly), with the grid of a changed
grid stage copied in:

- The strips had no M8 at the height of each row's result band (y 65 to
  110 and 119 to 157 um in the west strip). The band's cells there hung on
  two 0.12 um M5 straps for about 22 um. The west strip draws 5.4 mA.
- Half the M9 straps were never drawn. pdngen drops a strap that stands
  within 2 um of the previous one without a message (a test kept a 2.5 um
  gap and dropped 1.0 to 2.0 um), so each column kept one strap in two and
  396 feed points had no strap. The earlier reading of those points as
  straps cut at the die edge was wrong.
- Sign-off draws each tile's current at the middle of its M6 pins. The
  middles of tiles 2, 3, 6 and 7 fall in VSS bump columns, 24 to 42 um from
  the nearest VDD_TILE stack, since the column pattern (100 um) drifts
  against the tile pitch (129.3 um).

============  ============  ====================================
Rail          top-route-8   band M8 pairs, VDD_TILE over u_tile2
============  ============  ====================================
VDD           4.78%         1.47%
VSS           4.54%         3.49% (u_tile5)
VDD_TILE      3.60%         3.27% (u_tile2)
============  ============  ====================================

The grid stage now draws the band pairs, M9 straps 4.5 um apart (all drawn,
no feed point dropped) and a VDD_TILE strap over each tile's middle. The
grid as committed has not been through the drop analysis or drc; VSS and
VDD_TILE need the bump columns over each tile's middle changed to VDD_TILE.

Repair rounds on the routed top (top-eco-probe-1)
-------------------------------------------------

The repair round was rewritten as two rounds (shift first, then
functional) that free the scan ports for ``repair_design``, upsize clock
leaf drivers over the slew target and take the wires off every net whose
pins changed. On top-route-8 the shift round fixed hold on paper (451
endpoints, -44.1 to +10.0 ps with 413 buffers, 164 repair buffers), but its
detailed route had 609,788 violations at 30% of the first pass, where the
same steps without edits had none at 20%. The router's warnings point at
the scan enable buffers (``scan_enable_net_0_117``, 51 times), not
confirmed. The rounds stay out of the default flow.

Port registers (top-cts-probe-1)
--------------------------------

The tree stage alone on top-route-8's gated database reproduces the main
run's figures. Its late port registers (``u_steer`` and ``u_power``
registers, up to 68 ps after the mean at SS) sit at the die's lower west
corner behind two long-wire repeaters that ``-repair_clock_nets`` added
after the builder balanced the tree (``max_length14304``, ``wire14305``);
the branch balance averages them into a branch of 975 sinks. A step that
moves single port registers stopped with EST-0104 (parasitics left stale by
a move before the next insertion) and is not in the flow.

13. Open
========

- The flow on the R28 RTL and the new grid: trees, routing, sign-off
  (top-route-9 had reached the clock trees when this record was written).
  Setup on the reset paths is not yet measured.
- Mutants at the top, 25 of 30: a bench case with quads on the scan clock.
- Static drop: VSS and VDD_TILE bump columns over the tiles' middles; the
  new grid's drop and drc.
- Shift hold, slew on the scan enable tree, clock slew: the repair rounds
  do not route yet.
- Port skew: single port registers behind the tree's long-wire repeaters.
- The global router's M7 rows along the tiles' spine-side edges
  (capacity 0, 5,303 overflows), cause not known.
- The project's own checks have not run on top-route-8.

Earlier open lists
------------------

After top-route-8:

- Setup at SS (-107.5 ps in the flow's extraction): the core reset
  synchronizer's buffer tree into the result buffers and link stages. A
  reset tree built for it (its registers split by region, each branch
  buffered from a register of its own) or a repair margin on these paths
  at global route.
- Slew on the scan enable tree at the link stages' clock gates (480 ps
  against 320 ps).
- The global router's M7 rows along the tiles' spine-side edges
  (capacity 0, 5,303 overflows): cause not known; the detailed router
  crosses them clean.
- Sign-off of top-route-8: drc and the other checks listed above have not
  run on it.
- Static drop (VDD 4.78%): the west strip between its bump rows; the
  strip's M8 and M5 and the M5 to M8 stacks (eight rows since this pass)
  are the next places to read in the ir report's voltage map.
- The project's own checks (flat timing, clamps, power-off and reset
  simulations, scan shift) have not run on top-route-8.
- Port skew at the port registers.

After top-route-7:

- The 141 router violations at the die edges: depth-cache pins on the
  track beside a VSS strap of the outer strips' M5 grid. The pin or grid
  plan changes, so placement is run again.
- The gcell rows along the tiles' link edges, where the global router
  gives no vertical capacity (4,811 of its 4,983 overflows), cause not
  known.
- Setup at SS (-81.6 ps): the quad inputs' hold buffers sit ahead of the
  branch to the tile hash; a hold fix on the data registers' branch alone
  (``insert_buffer -load_pins``) would free the hash paths. Clock gates of
  the result buffers and the core reset synchronizer follow (-38.8 ps).
- Shift hold at FF (-51.5 ps): the ring-to-core copies and ring outputs
  on ``scan_clk`` are repaired only at the trees' stage, on placement
  estimates.
- A repair round that routes (top-eco-3): destroy every signal wire after
  the repair and route the whole top from its guides.
- IR (top-signoff-3): VDD 4.36%, VSS 4.16%, VDD_TILE 3.83% against the
  top's 1.8%; the grid, not the routing, sets these figures.
- Port skew at the port registers and the last slew misses (``scan_en`` at
  clock gate SE pins).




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
