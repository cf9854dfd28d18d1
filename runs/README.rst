.. ============================================================================
.. README.rst  --  table of decisive runs
.. ============================================================================

==================
Dalesman-HIZ Runs
==================

Each run that decided something has a row below and a short record beside
this file. Slack is at the SS corner (0.63 V, 100 C) with 5% derates and the
specification's uncertainty, in ps. A dash means that the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - tile-synth-1
     - hiz_tile
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 46,973
     - 6,565
     - Tile synthesis
   * - tile-synth-2
     - hiz_tile
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 37,236
     - 5,378
     - Tile synthesis
   * - tile-place-1
     - hiz_tile
     - detailed placement
     - +48.5
     - 0
     - \-
     - \-
     - \-
     - 37,781
     - 6,073
     - Tile placement
   * - top-synth-1
     - hiz_top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19,391
     - \-
     - Top placement
   * - top-place-1
     - hiz_top
     - detailed placement
     - -508
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Top placement
   * - top-place-2
     - hiz_top
     - detailed placement
     - -92
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Top placement
   * - top-place-3
     - hiz_top
     - detailed placement
     - +11.2
     - 0
     - \-
     - \-
     - \-
     - 26,470
     - \-
     - Top placement
   * - tile-signoff-1
     - hiz_tile
     - routed, full sign-off
     - -3.7
     - -4.9
     - +3.6
     - 0
     - 0
     - 44,207
     - 6,824
     - Tile routing and sign-off
   * - bench-1
     - both
     - RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - RTL bench
   * - models-1
     - both
     - Murphi models
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Protocol models
   * - checks-1
     - both
     - own checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Project's own checks
   * - tile-route-2
     - hiz_tile
     - GDS and views
     - +8.2
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - 44,567
     - 6,873
     - Tile full sign-off
   * - tile-signoff-2
     - hiz_tile
     - full sign-off
     - +8.2
     - 0
     - +1.0 (FF)
     - \-
     - clean
     - 44,567
     - 6,873
     - Tile full sign-off
   * - tile-signoff-3
     - hiz_tile
     - full sign-off, recorded
     - +8.2
     - 0
     - +1.0 (FF)
     - \-
     - clean
     - 44,567
     - 6,873
     - Tile full sign-off
   * - top-cts-1
     - hiz_top
     - clock tree (stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Top clock trees
   * - top-cts-2
     - hiz_top
     - clock tree, global route started
     - -324.9
     - -333.6
     - -68.3 (FF)
     - \-
     - \-
     - \-
     - \-
     - Top clock trees
   * - tile-route-3
     - hiz_tile
     - GDS and views (rebuilt)
     - +8.2
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - 44,567
     - 6,873
     - Top clock trees and global route
   * - tile-signoff-4
     - hiz_tile
     - full sign-off, SIGNOFF PASS
     - +8.2
     - 0
     - +1.0 (FF)
     - \-
     - clean
     - 44,567
     - 6,873
     - Top clock trees and global route
   * - top-cts-3
     - hiz_top
     - clock tree (tile after its tree)
     - -397.7
     - -2,336.9
     - -70.2 (FF)
     - \-
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-route-1
     - hiz_top
     - global route (stopped)
     - -58.2
     - -60.3
     - -3.9 (FF)
     - \-
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-route-2
     - hiz_top
     - global route (stopped)
     - -59.3
     - -62.5
     - -4.4 (FF)
     - 6,988 (probe)
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-route-3
     - hiz_top
     - global route; stopped in its repair
     - -319.8 (global route)
     - \-
     - -113.4 (FF)
     - \-
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-route-4
     - hiz_top
     - detailed route (stopped in pass 3)
     - -90.1 (global route)
     - -2,368
     - -93.2 (SS), -58.5 (FF)
     - 6,963
     - 5,589 (after pass 2)
     - 33,147
     - \-
     - Top clock trees and global route
   * - top-cts-probe
     - hiz_top
     - global route (probe: SDC read again after the tree edits)
     - -155.9 (global route)
     - -1,557
     - -46.5 (SS), -47.5 (FF)
     - \-
     - \-
     - 34,014
     - \-
     - Top clock trees and global route
   * - top-route-5
     - hiz_top
     - detailed route, 5 passes; final; GDS
     - see top-signoff-1
     - \-
     - \-
     - 6,963
     - 2,403 (router)
     - 33,147
     - \-
     - Top clock trees and global route
   * - top-signoff-1
     - hiz_top
     - full sign-off (SIGNOFF FAIL, checks listed in Top Clock Trees and Global Route)
     - -125.3 (own extraction)
     - -5,743
     - -101.2 (SS), -71.4 (FF)
     - 6,963
     - 2,403 (router); drc 18 of 21 rule items fail
     - 33,147
     - \-
     - Top clock trees and global route
   * - own-checks-2
     - both
     - the project's checks on the final databases
     - -125.3 (flat, SS)
     - \-
     - -71.4 (flat, FF)
     - \-
     - \-
     - \-
     - \-
     - Project's own checks
   * - top-cross-1
     - hiz_top
     - sign-off structure and crossings only, on top-route-5 (commit 82eda2f)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-rtl-2
     - hiz_top
     - sign-off bench, coverage, mutants and gate simulation on the RTL of c1d1bb1
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19,900 (synthesis)
     - \-
     - Top clock trees and global route
   * - top-route-6
     - hiz_top
     - synthesis to GDS (8214f59)
     - -215.6 (own extraction)
     - -52,983
     - -36.4 (SS), -36.9 (FF)
     - 6,453
     - 2,908 (router)
     - 33,596
     - \-
     - Top clock trees and global route
   * - top-eco-1
     - hiz_top
     - repair round probe on top-route-5 (stopped in the router, DRT checkConnectivity)
     - -125.4 before
     - \-
     - -101.3 (SS), -71.4 (FF) before
     - \-
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-eco-2
     - hiz_top
     - repair round probe on top-route-6 (router rerouted every net, 1,813,313 violations after pass 0; stopped)
     - -215.6 before, -59.2 repair estimate
     - \-
     - -36.4 (SS), -36.9 (FF) before
     - \-
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-signoff-2
     - hiz_top
     - full sign-off (SIGNOFF FAIL, 18 passed)
     - -215.6
     - -27,450
     - -37.4 (SS), -76.5 (FF)
     - 6,453
     - 2,871 (router); drc 22 of 25 rule items fail
     - 33,596
     - 4,959 (cells)
     - Top clock trees and global route
   * - own-checks-3
     - both
     - the project's checks and their bad inputs on the final databases of top-route-6
     - -215.6 (flat, SS)
     - -74,853
     - -57.1 (flat, FF)
     - \-
     - \-
     - \-
     - \-
     - Project's own checks
   * - tile-signoff-5
     - hiz_tile
     - full sign-off again on tile-route-3's database, after the top RTL change (SIGNOFF PASS, 27 passed)
     - +8.2
     - 0
     - +1.0 (FF)
     - \-
     - clean
     - 37,236 (synthesis)
     - 6,873 (cells)
     - Tile full sign-off
   * - top-grt-probe-1
     - hiz_top
     - global route alone on top-route-6's trees database, stock default vias and VIA67 and VIA78 left out
     - \-
     - \-
     - \-
     - 6,872 stock; 5,065 (M2 to M6 176)
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-route-7
     - hiz_top
     - trees to GDS on top-route-6's placement (e1a0d64)
     - -81.6 (own extraction)
     - -1,135
     - -3.1 (SS), -5.1 (FF); shift -51.5 (FF)
     - 4,983 (M2 to M6 172)
     - 141 (router)
     - 33,202
     - \-
     - Top clock trees and global route
   * - top-eco-3
     - hiz_top
     - repair round probe on top-route-7 (router assigned tracks to every net again; stopped in its first pass)
     - -81.6 before, -38.8 repair estimate
     - \-
     - -3.1 (SS), -5.1 (FF) before
     - \-
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-signoff-3
     - hiz_top
     - full sign-off (SIGNOFF FAIL, 21 passed; crossings and levels fail only on stale pending rows, since removed)
     - -38.8
     - \-
     - -6.1 (SS), -43.8 (FF); shift -62.7 (FF)
     - 4,983
     - 141 (router); drc 6 of 9 rule items fail
     - 33,202
     - \-
     - Top clock trees and global route
   * - own-checks-4
     - both
     - the project's checks on the final databases of top-route-7
     - -96.9 (flat, SS)
     - \-
     - -21.5 (flat, FF); shift -51.5
     - \-
     - \-
     - \-
     - \-
     - Project's own checks
   * - tile-signoff-6
     - hiz_tile
     - tile rebuilt from an empty build folder (tile-route-4) and signed off (SIGNOFF PASS, 27 passed)
     - +8.2
     - 0
     - +1.0 (FF)
     - 0
     - clean
     - 44,567
     - 6,873 (cells)
     - Tile full sign-off
   * - top-pdn-probe-1
     - hiz_top
     - grid stage streamed with the tile cell empty; the deck's M5 to M9 and V4 to V9 rules, three grid versions
     - \-
     - \-
     - \-
     - \-
     - only rules that stock blocks break (final version)
     - \-
     - \-
     - Top clock trees and global route
   * - top-route-8
     - hiz_top
     - synthesis to GDS from an empty build folder (bebfe9c): die-edge pins, grid via arrays, M9 straps, constraints read on each stage's parasitics
     - -107.5 (own extraction)
     - -12,906
     - +9.6 (SS), -3.6 (FF); shift -43.2 (FF, sign-off)
     - 5,421 (M2 to M6 118)
     - 0 (router)
     - 34,733
     - \-
     - Top clock trees and global route
   * - top-signoff-4
     - hiz_top
     - sign-off in parts on top-route-8 (drc and 17 other checks not run): routing, placement, grid, macros, power and the function group pass
     - -107.5
     - -12,910
     - met (SS), -2.7 (FF); shift -43.2 (FF)
     - \-
     - not run
     - 34,733
     - \-
     - Top clock trees and global route
   * - top-signoff-4 (drc)
     - hiz_top
     - drc on top-route-8's GDS (2ea05f6): pass on 249 sampled windows of 1,242
     - \-
     - \-
     - \-
     - \-
     - pass (107,175 markers only in rules that stock blocks break)
     - 34,733
     - \-
     - Top clock trees and global route
   * - top-func-9
     - hiz_top
     - lock, design, bench, coverage, mutants on the R28 RTL (7fc83af): mutants 25 of 30 against 26, the rest pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-ir-probe-1
     - hiz_top
     - drop analysis of top-route-8 with a changed grid: VDD 4.78% to 1.47%, VSS 3.49%, VDD_TILE 3.27%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-eco-probe-1
     - hiz_top
     - shift repair round on top-route-8: detailed route diverged (609,788 violations at 30% of the first pass), stopped
     - \-
     - \-
     - -44.1 to +10.0 shift (before routing)
     - \-
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-cts-probe-1
     - hiz_top
     - tree stage alone on top-route-8's gated database: port registers up to 68 ps after the mean; the port register step stopped (EST-0104)
     - +14.0 (placement estimate)
     - 0
     - -17.4 (FF)
     - \-
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-route-9
     - hiz_top
     - synthesis to the clock trees on the R28 RTL and the new grid (6526662); stopped in the tree stage's setup repair (ODB-0373, a pin swap onto a clamp's dont_touch net)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Top clock trees and global route
   * - top-func-10
     - hiz_top
     - mutants on a02c6b2's bench (quads on the scan clock): 26 of 30, control 19 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Scan-clock quads, top-route-10 and the tile-middle grid
   * - top-route-10
     - hiz_top
     - synthesis to GDS on baf8d2f (R28 RTL, grid of section 12); 0 router violations
     - -52.4
     - -201.9
     - -12.2 (FF); shift -36.9
     - \-
     - 0
     - 35,237
     - \-
     - Scan-clock quads, top-route-10 and the tile-middle grid
   * - top-signoff-5
     - hiz_top
     - full sign-off with --record on top-route-10 (a02c6b2): SIGNOFF FAIL, 24 pass incl. drc on 249 windows; open slack, electrical, clocks, ir, lvs wells; levels failed (tile run predated R28), passed after tile-signoff-7
     - -52.4
     - -201.9
     - -12.2 (FF); shift -36.9
     - \-
     - 0
     - 35,237
     - 5,224 (cells)
     - Scan-clock quads, top-route-10 and the tile-middle grid
   * - own-checks-5
     - both
     - the project's own checks on top-route-10: all pass but flat timing (setup -114.5, hold -35.7 at FF)
     - -114.5 (flat)
     - -9521.8 (flat)
     - -35.7 (flat, FF)
     - \-
     - \-
     - \-
     - \-
     - Scan-clock quads, top-route-10 and the tile-middle grid
   * - top-shift-probe-1
     - hiz_top
     - one shift hold path on the tree stage's and the routed database of top-route-10: +29.7 to -36.9 ps at FF
     - \-
     - \-
     - +29.7 to -36.9 (shift, FF)
     - \-
     - \-
     - \-
     - \-
     - Scan-clock quads, top-route-10 and the tile-middle grid
   * - top-ir-probe-2
     - hiz_top
     - sign-off's drop scripts on top-route-8 with the tile-middle grid copied in: VDD 1.40%, VSS 1.32%, VDD_TILE 1.29%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Scan-clock quads, top-route-10 and the tile-middle grid
   * - top-pdn-probe-2
     - hiz_top
     - deck's upper-layer rules on the grid stage's GDS, committed and tile-middle grid: same 78 markers
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Scan-clock quads, top-route-10 and the tile-middle grid
   * - top-route-12
     - hiz_top
     - synthesis to GDS with the tile-middle grid and scan enable repair; 0 router violations
     - -29.3
     - -161.7
     - -22.7 (FF); shift -67.5
     - \-
     - 0
     - \-
     - \-
     - Scan-clock quads, top-route-10 and the tile-middle grid
   * - top-signoff-6
     - hiz_top
     - sign-off in parts on top-route-12: ir passes (VDD 1.49%, VSS 1.32%, VDD_TILE 1.30%), 55 slew pins; slack and clocks open (port skew 74.5 ps); drc and function checks not run
     - -29.1
     - -161.2
     - -22.8 (FF); shift -60.5 (SS)
     - \-
     - \-
     - \-
     - \-
     - Scan-clock quads, top-route-10 and the tile-middle grid
   * - tile-signoff-7
     - hiz_tile
     - full sign-off again on a02c6b2 (the tile's configuration reads the top's RTL too): SIGNOFF PASS, 27 passed
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - Tile sign-off
   * - top-route-13
     - hiz_top
     - synthesis to GDS from the shift stage: the configuration copies' shift margin, hold delay cells at the endpoints, repeaters on nets over 200 um; 0 router violations
     - -76.6
     - -1325.1
     - -27.6 (FF); shift -27.6 (FF)
     - \-
     - 0
     - 36,041
     - \-
     - Shift margins, delay cells and the reset bound
   * - top-eco-probe-2
     - hiz_top
     - repair round on top-route-12 with 40 hold buffers, wires kept on the unchanged nets: 642,303 router violations at 30% of the first pass, stopped
     - -29.3 (before)
     - \-
     - -22.7 (FF, before)
     - \-
     - \-
     - \-
     - \-
     - Shift margins, delay cells and the reset bound
   * - top-eco-probe-3
     - hiz_top
     - repair round on top-route-12 with every wire taken off: 10 clock leaf drivers upsized, 111 cells added, 12,629 violations after the first pass; stopped in the second after 80 minutes
     - -29.3 (before)
     - \-
     - -22.7 (FF, before)
     - \-
     - \-
     - \-
     - \-
     - Shift margins, delay cells and the reset bound
   * - top-signoff-7
     - hiz_top
     - lvs alone on top-route-12 with signoff 1.6d: the tiles' 1,520 n-wells without a tap, as before (tool: row)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Shift margins, delay cells and the reset bound
   * - top-signoff-8
     - hiz_top
     - full sign-off with --record on top-route-13 (commit fc279aa): SIGNOFF OPEN, 26 passed (drc on 249 windows, ir, power 97.64 mW, bench, mutants); open: slack, clocks (port skew 76.6 ps, clock slew 162.3 ps), electrical (46 slew pins), lvs (tool: row)
     - -53.5
     - -1242
     - -27.6 (FF); shift -27.6 (FF)
     - \-
     - 0
     - 36,041
     - 5,430.9
     - Shift margins, delay cells and the reset bound
   * - own-checks-6
     - both
     - the project's own checks on tile-route-4 and top-route-13: all pass but flat timing (func setup -107.8 ps at SS, hold -30.4 ps at FF)
     - -107.8 (flat)
     - -6980.1 (flat)
     - -30.4 (flat, FF)
     - \-
     - \-
     - \-
     - \-
     - Project's Own Checks
   * - top-tree-probe-1
     - hiz_top
     - core register clock arrivals at SS, tree stage (placement estimate) against top-route-13 routed: 290 and 480 registers over 45.5 ps from the mean; routing drift 11.8 ps (standard deviation), -95.5 to +44.2 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Shift margins, delay cells and the reset bound
   * - top-grt-probe-2
     - hiz_top
     - core register clock arrivals at SS on top-route-13's tree stage database, on placement estimates and after a global route, against its routed database: registers move by 21.3 ps (standard deviation) from the estimate to routed and by 13.6 ps from global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - The core tree's leaves, far loads and port registers
   * - top-tree-probe-2
     - hiz_top
     - the new tree stage on top-route-13's placement, two first versions: one stopped in the port-register balance on a clock gate's clock pin (no arrival), one with EST-0104 in repair_clock_nets after the leaf split without a new estimate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - The core tree's leaves, far loads and port registers
   * - top-grt-probe-3
     - hiz_top
     - global route stage on top-route-13's tree database with a leaf split on global-route parasitics: EST-0104 at the estimate after the split; the split was left out
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - The core tree's leaves, far loads and port registers
   * - top-grt-probe-4
     - hiz_top
     - global route stage with the port-register trims: floating-point exception in dpl::Opendp::pointOffMacro at the first insert_buffer; with a detailed_placement first (top-grt-probe-5) the trims ran (4 buffers) and the stage went on
     - -85.0 (before)
     - \-
     - -19.8 (FF, before)
     - \-
     - \-
     - \-
     - \-
     - The core tree's leaves, far loads and port registers
   * - top-route-14
     - hiz_top
     - synthesis to GDS from the tree stage (commit 477fe1f): wide leaves split, far-load repeaters, subtree and port-register balances, port trims and repeaters from 150 um at global route; 0 router violations; four earlier attempts stopped at the tree stage or after it
     - -10.1
     - -58.7
     - -15.5 (FF); shift -19.1 (FF)
     - \-
     - 0
     - 37,377
     - \-
     - The core tree's leaves, far loads and port registers
   * - top-tree-probe-3
     - hiz_top
     - dedicated repeater feeds from higher tree levels for the 26 late leaves of top-route-14's tree stage: the steering control leaves, 731 to 737 ps, came to 719 to 739 ps (3 repeaters over 200 to 236 um); not taken into the flow
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - The core tree's leaves, far loads and port registers
   * - top-signoff-9
     - hiz_top
     - full sign-off with --record on top-route-14 (commit 477fe1f): SIGNOFF OPEN, 26 passed (drc on 249 windows, ir VDD 1.49%, power 98.32 mW, bench, mutants 26 of 30); open: slack (setup -10.1 ps, hold -15.2 ps at FF, shift hold -19.1 ps), clocks (port skew 107.5 ps, 13 of 950; clock slew 61.3 ps at 5 pins), electrical (one slew pin), lvs (tool: row)
     - -10.1
     - -59.0
     - -15.2 (FF); shift -19.1 (FF)
     - \-
     - 0
     - 37,377
     - 5,690.1
     - The core tree's leaves, far loads and port registers
   * - own-checks-7
     - both
     - the project's own checks on tile-route-4 and top-route-14: all pass but flat timing (func setup -80.5 ps at SS, hold -27.2 ps at FF; iso and shift stopped unfinished)
     - -80.5 (flat)
     - -4375.3 (flat)
     - -27.2 (flat, FF)
     - \-
     - \-
     - \-
     - \-
     - Project's Own Checks
   * - top-eco-probe-4
     - hiz_top
     - clock paths of top-route-14's routed top read back to the mux (own script, final SPEF): two late subtrees with port registers (steering control +74.6 to +82.2 ps, u_power +76.4 to +116.3 ps); grafted onto earlier gated-tree feeds at the mean, setup fell to -77.9 ps; at +30 ps, setup repair reached +5.4 ps and hold at FF -18.3 ps
     - -77.9 (at the mean)
     - \-
     - -18.3 (FF)
     - \-
     - \-
     - \-
     - \-
     - Repair rounds on the routed top: clock grafts, setup and hold
   * - top-eco-probe-5
     - hiz_top
     - functional repair round of commit a108987 on top-route-14's route database (5 ps margins, 30 ps kept): 2 grafts, port registers within the limit on the round's timing, setup +4.0 ps, hold +5.0 ps at FF, 25 cells; its shift round (hold +10.0 ps at FF) was stopped in the second pass of the whole top's route (10,835 and 1,820 violations) to free threads
     - +4.0 (round)
     - \-
     - +5.0 (FF, round)
     - \-
     - \-
     - \-
     - \-
     - Repair rounds on the routed top: clock grafts, setup and hold
   * - top-eco-probe-6
     - hiz_top
     - functional round with 10 ps setup and 8 ps hold margins and 20 ps kept: the first branch hold rule left setup -17.1 ps; with each delay cell's SS delay against the pin's setup (commit b395ffb), setup +10.6 ps and hold +8.1 ps at FF
     - +10.6 (round)
     - \-
     - +8.1 (FF, round)
     - \-
     - \-
     - \-
     - \-
     - Repair rounds on the routed top: clock grafts, setup and hold
   * - top-route-15
     - hiz_top
     - make top at commit b395ffb: route as top-route-14 (tree and shift databases identical), then the functional repair round (2 clock grafts, setup and hold repairs, 217 cells) and the shift round (121 cells) with the whole top routed again, 0 violations after pass 7; one setup miss behind a new hold cell
     - -6.9
     - -6.9
     - +7.5 (FF); shift +7.5 (FF)
     - \-
     - 0
     - 37,715
     - \-
     - Repair rounds on the routed top: clock grafts, setup and hold
   * - top-signoff-10
     - hiz_top
     - full sign-off with --record on top-route-15 (commit c2fa63b): SIGNOFF FAIL, 24 passed (port skew 39.1 ps, hold at every corner and shift hold, ir VDD 1.49%, power 98.35 mW, bench, coverage, mutants 26 of 30); fail: routing (24,220 markers) and drc (32,500 markers in 6 rules), where the repair round's database lost the router's patches to extraction; open: setup -6.8 ps, two slew pins, clock slew 60.03 ps at one pin, 2 M2 shapes missing from the GDS, lvs wells (tool: row)
     - -6.8
     - -6.9
     - +7.5 (FF); shift +7.5 (FF)
     - \-
     - 32,500
     - 37,707
     - 5,724.5
     - Repair rounds on the routed top: clock grafts, setup and hold
   * - own-checks-8
     - both
     - the project's own checks on tile-route-4 and top-route-15: clamps, scan shift, power-off and reset simulations, SLVT (top 2.23%), floorplan targets and tile cell pass; flat timing fails (func setup -79.0 ps at SS, hold -28.0 ps at FF)
     - -79.0 (flat)
     - -4965.3 (flat)
     - -28.0 (flat, FF)
     - \-
     - \-
     - \-
     - \-
     - Project's Own Checks
   * - top-pending-check-1
     - hiz_top
     - signoff run --only lvs,routing on top-route-15 with the pending rows narrowed to items: both checks OPEN, so the new keys match; drc not run again
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Repair rounds on the routed top: clock grafts, setup and hold

   * - bench-2
     - both
     - signoff run --only lock,design,bench at both levels with the scan_shift run: fails on the RTL of 32d304b (a_tags_unique in u_tile0.u_summary), passes with the assertions' scan-mode flag (31d9484)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - RTL bench
   * - bench-3
     - both
     - the same with the order run's second part, both channels on one screen tile: every run passes; 64.00, 64.00, 42.67 (figure only) and 51.80 samples per clock
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - RTL bench
   * - top-bench-mutants-1
     - hiz_top
     - signoff run --only lock,design,bench,mutants,coverage on the RTL and bench of c8e570e: all pass; mutants 26 of 30 and 19 of 20 (the four survivors of top-signoff-10 and the summary's zfail_writes term)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - RTL bench
   * - top-shift-probe-2
     - hiz_top
     - the tree stages on a probe top with the tile's placed views and the shift inputs at 0 ns: reset limit corrected for the reference pin's arrival, the synchronizers' clear pins out of the shift hold check, 3,710 shift hold buffers (not representative of the routed tile's views)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 51,849
     - \-
     - Scan-mode inputs, the 50 um bump array and the top's views
   * - top-ir-probe-3
     - hiz_top
     - PSM static drop on the placed probe top for the staggered array and four 50 um arrays: committed array VDD 0.68%, VDD_TILE 1.46%, VSS 1.36% (staggered 0.73%, 1.21%, 1.21%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Scan-mode inputs, the 50 um bump array and the top's views
   * - tile-route-5
     - hiz_tile
     - make tile from an empty build folder (new machine), 8 threads, 1 h 13 min: figures of tile-route-4
     - +8.2
     - 0
     - +1.0 (FF)
     - \-
     - 0
     - \-
     - \-
     - Tile routing and sign-off
   * - tile-signoff-8
     - hiz_tile
     - full sign-off with --record on tile-route-5 (commit a109d96): SIGNOFF PASS, 26 passed
     - +8.2
     - 0
     - +1.0 (FF)
     - \-
     - 0
     - \-
     - \-
     - Tile routing and sign-off

   * - top-route-16
     - hiz_top
     - make top on commit dc8c8f1 from an empty build folder, 2 h 21 min: shift inputs at 0 ns with the repair budgets, the 50 um bump array, the views; 0 router violations after both routes
     - -107.9
     - -1,508.2
     - +8.6 (FF); shift +2.2 (FF)
     - 5,657 (global route)
     - 0
     - 37,984
     - \-
     - Scan-mode inputs, the 50 um bump array and the top's views
   * - top-signoff-11
     - hiz_top
     - full sign-off with --record on top-route-16 (commit d194c41): SIGNOFF FAIL, 23 passed (hold in every mode with the shift inputs at 0 ns, port skew 38.9 ps, power 98.36 mW, VDD 1.44% and VDD_TILE 1.61%); fail: ir VSS 2.02%, and routing, drc and lvs only on stale pending rows; open: setup -105.05 ps, two slew pins, clock slew 60.85 ps, lvs wells (tool: row)
     - -105.1
     - -1,439
     - +3.5 (shift, FF)
     - \-
     - 0 judged
     - 37,976
     - 5,754.4
     - Scan-mode inputs, the 50 um bump array and the top's views
   * - top-pending-check-2
     - hiz_top
     - signoff run --only routing,lvs,ir on top-route-16 with the bump list of d380dda and narrowed pending rows: routing passes, lvs open on the wells row alone, drop VDD 1.44%, VDD_TILE 1.61%, VSS 1.52%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Scan-mode inputs, the 50 um bump array and the top's views
   * - top-eco-probe-7
     - hiz_top
     - the shift round of 02a3d7b (no reset limit in the repair budgets) on top-route-16's functional round database, into a probe folder: setup kept at -1.5 ps through its repair, but the same HB4 on quad0_valid's path; functional setup -112.3 ps at SS after its route
     - -112.3
     - -520.9
     - +8.6 (FF); shift +2.2 (FF)
     - \-
     - 0
     - 37,995
     - \-
     - Scan-mode inputs, the 50 um bump array and the top's views
   * - top-eco-probe-8
     - hiz_top
     - the shift round with a check of its delay cells on the global route's wires before the detailed route (not committed), stopped there: hold23192 found at -48.1 ps and taken out; worst setup -48.1 ps and hold -99.6 ps at FF afterwards on those wires, not traced
     - -48.1 (global route)
     - \-
     - -99.6 (FF, global route)
     - \-
     - \-
     - \-
     - \-
     - Scan-mode inputs, the 50 um bump array and the top's views
   * - own-checks-9
     - both
     - the project's own checks on tile-route-5 and top-route-16: clamps, scan shift, power-off and reset simulations, SLVT (top 2.14%), floorplan targets and tile cell pass; flat timing fails (func setup -168.3 ps at SS, hold -13.8 ps at FF)
     - -168.3 (flat)
     - -7,581.6 (flat)
     - -13.8 (flat, FF)
     - \-
     - \-
     - \-
     - \-
     - Project's Own Checks
   * - top-ir-probe-4
     - hiz_top
     - PSM on the placed probe top: the tile-middle array column's spine bump on VSS; the spine's east end 1.03% to 0.74%, worst VSS 1.36% to 1.24%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Scan-mode inputs, the 50 um bump array and the top's views
   * - top-eco-probe-9
     - hiz_top
     - the shift round of d704782 on top-route-16's functional round database, cut after its hold repair (not committed), and top-eco-probe-7's routed database timed in shift with the repair budgets: hold23192's path reads +53.0 ps in the round and -128.2 ps routed, from nets without wires timed as pin loads; with placement estimates for them (commit 1f239b3) the cut round inserts nothing on that path
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Nets without wires in the repair rounds
   * - top-route-17
     - hiz_top
     - make top from the tree stages: trees, global and detailed route on 1f239b3, the repair rounds, final stage and views on 70e665d (two stops in the functional round mended: EST-0104 at a graft, RSZ-3006 at a clamp enable net); 0 router violations after the shift round's route
     - -12.2
     - -21.8
     - +7.8 (FF); shift +4.8 (FF)
     - 5,655 (global route)
     - 0
     - 38,017
     - \-
     - Nets without wires in the repair rounds
   * - top-signoff-12
     - hiz_top
     - full sign-off with --record on top-route-17 (commit 890900f): SIGNOFF FAIL, 26 passed (hold in every mode with the shift inputs at 0 ns, slew, clock slew 57.06 ps, drop VDD 1.44%, VDD_TILE 1.61%, VSS 1.55%, power 98.36 mW, routing, drc); fail: electrical only on its stale pending row; open: setup -12.27 ps (6 endpoints), port skew 55.08 ps at one register, lvs wells (tool: row)
     - -12.3
     - -22.0
     - +3.6 (shift, FF)
     - \-
     - 0 judged
     - 38,009
     - 5,753.2
     - Nets without wires in the repair rounds
   * - top-pending-check-3
     - hiz_top
     - signoff run --only electrical,slack,clocks on top-route-17 with the narrowed pending rows (commit aa4937d): electrical passes; slack and clocks open on their rows alone
     - -12.3
     - -22.0
     - \-
     - \-
     - \-
     - \-
     - \-
     - Nets without wires in the repair rounds
   * - top-eco-probe-10
     - hiz_top
     - the functional round on top-route-17's routed database with placement estimates made after the grafts (not committed): made before the clock leaves' upsizing the timer stops (EST-0104); made after it the round ends at setup +0.7 ps and hold +8.1 ps at FF on the estimates; not routed
     - +0.7 (estimate)
     - \-
     - +8.1 (FF, estimate)
     - \-
     - \-
     - \-
     - \-
     - Nets without wires in the repair rounds
   * - own-checks-10
     - both
     - the project's own checks on tile-route-5 and top-route-17: clamps, scan shift, power-off and reset simulations, SLVT (top 2.19%), floorplan targets and tile cell pass; flat timing fails (func setup -75.1 ps at SS, hold -18.1 ps at FF)
     - -75.1 (flat)
     - -5,486.0 (flat)
     - -18.1 (flat, FF)
     - \-
     - \-
     - \-
     - \-
     - Project's Own Checks

   * - top-eco-probe-11
     - hiz_top
     - top-route-17's final database on top-signoff-12's parasitics, one session a mode (func, shift; not committed): the slot register behind quad1_data[156] keeps +84.6 ps (func) and +74.4 ps (shift) of hold at FF through the tree stage's branch cell hold14817, redundant behind the two trunk cells; u_power.status_isolated lies four buffers below the grafted wire13741
     - -12.2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Functional setup of the hold repairs
   * - top-route-18
     - hiz_top
     - make top on fb5307e from the repair rounds (stages up to the detailed route as top-route-17): grafts in 3 passes, hold delay cells leaving 15 ps of setup, the delay cell recovery (5 cells to HB3), 0 router violations after the shift round's route
     - +3.3
     - 0
     - +3.8 (FF); shift +2.3 (FF)
     - 5,655 (top-route-17's global route)
     - 0
     - 38,015
     - \-
     - Functional setup of the hold repairs
   * - top-signoff-13
     - hiz_top
     - full sign-off with --record on top-route-18 (commit 6c7d516): SIGNOFF FAIL, 27 passed; fail: slack and clocks only on their pending rows, under which nothing fails any more (removed); open: lvs wells (tool: row); port skew 38.7 ps, clock slew 57.89 ps, drop VDD 1.44%, VDD_TILE 1.61%, VSS 1.55%, power 98.37 mW
     - +3.3
     - 0
     - +2.4 (shift, FF)
     - \-
     - 0 judged
     - 18,791 (buffers and ties aside)
     - 5,755.8
     - Functional setup of the hold repairs
   * - top-signoff-14
     - hiz_top
     - full sign-off with --record on top-route-18 with the slack and clocks rows removed (commit b01eb4a, 37 min): SIGNOFF OPEN, 29 passed; open: lvs wells (tool: row); figures as top-signoff-13
     - +3.3
     - 0
     - +2.4 (shift, FF)
     - \-
     - 0 judged
     - 18,791 (buffers and ties aside)
     - 5,755.8
     - Functional setup of the hold repairs
   * - tile-signoff-9
     - hiz_tile
     - full sign-off with --record on tile-route-5 (commit 3863328, 13 min): SIGNOFF PASS, 26 passed; figures equal tile-signoff-8's
     - +8.2
     - 0
     - +1.0 (FF)
     - \-
     - 0
     - \-
     - \-
     - Tile Full Sign-off
   * - top-route-18, again
     - hiz_top
     - make top from the repair rounds on 94dd681 (the estimate of a list of nets as one procedure): every database, DEF, netlist, SPEF and GDS byte-identical to top-route-18's
     - +3.3
     - 0
     - +3.8 (FF); shift +2.3 (FF)
     - \-
     - 0
     - 38,015
     - \-
     - Functional setup of the hold repairs
   * - own-checks-11
     - both
     - the project's own checks on tile-route-5 and top-route-18: clamps, scan shift, power-off and reset simulations, SLVT (top 2.19%), floorplan targets and tile cell pass; flat timing fails (func setup -58.8 ps at SS, hold -18.2 ps at FF)
     - -58.8 (flat)
     - -4,875.7 (flat)
     - -18.2 (flat, FF)
     - \-
     - \-
     - \-
     - \-
     - Project's Own Checks

The sign-off figures that signoff run --record writes are in
runs/signoff.csv.
