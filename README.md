# Dalesman-HIZ

Dalesman-HIZ is the depth prepass and early-stencil unit of one raster engine of a desktop GPU, built in
ASAP7 for a 1.1 GHz core clock at the SS corner. It takes rasterized 2x2 quads with 8x coverage on two
256-bit channels, tests every covered sample against the D24S8 values of an external depth cache, writes
the passing samples back, and sends each quad's triangle ID and visible coverage to the visibility buffer.
Eight identical hardened tiles (`hiz_tile`) do the per-sample work on a switchable rail (`VDD_TILE`), and
the top (`hiz_top`) holds the input steering, the result merge, the register ring, the power controller
and the isolation clamps on the always-on rail (`VDD`).

![Routed top level: two rows of four tiles on a central spine](runs/hiz_top_final.png)

The design is **not signed off**. The tile is routed to GDS and its full sign-off ends in SIGNOFF PASS
(tile-signoff-3, on commit 56d36ab, recorded in `runs/signoff.csv`; rebuilt from an empty build folder and
signed off again with the same figures in tile-signoff-4, tile-signoff-5 and tile-signoff-6). The top is
routed to GDS with the tile's GDS merged and no router violation (top-route-8, commit bebfe9c). Sign-off's
checks that ran on it (top-signoff-4, in parts) pass drc on 249 sampled windows of the die and leave setup,
shift hold, slew, static drop, port skew and the tiles' wells open, each listed in `signoff/pending` with its
figure. The last complete sign-off of the top (top-signoff-3, on the earlier top-route-7) ended in SIGNOFF
FAIL. The RTL and the top's grid have changed since top-route-8 (below), and the top has not yet been
routed on them.

The RTL was frozen at commit d40d4d8. Two changes followed with reasons from the first full sign-off of
the top (design review R25 and R26, commit c1d1bb1). A third, local reset stages in the top's units
(design review R28, commit 7fc83af), follows from top-signoff-4's setup misses on the core reset's paths
across the die. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

Each figure names the run that made it (records in `runs/`) and the commit it ran on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained 8x prepass | at least 64 samples per clock | 64.00 | bench-1 (workload), 016c706 |
| Throughput, quads in screen-tile order | at least 64 samples per clock | 64.00 | bench-1 (order), 016c706 |
| Throughput, random screen tiles | figure only | 51.80 | bench-1 (random), 016c706 |
| Core clock at SS, tile | 909 ps | WNS +48.5 ps after placement | tile-place-1, 2f2076a |
| Core clock at SS, top | 909 ps | WNS +11.2 ps after placement | top-place-3, 016c706 |
| Core clock at SS, tile routed | 909 ps | WNS +8.2 ps, full sign-off | tile-signoff-2, 56d36ab |
| Core clock at SS, top after its clock trees | 909 ps | WNS +14.0 ps (placement estimate); -96.4 ps at global route, -33.3 ps after repair there | top-route-8, bebfe9c |
| Core clock at SS, top routed | 909 ps | WNS -107.5 ps in sign-off (382 endpoints, TNS -12.91 ns, the core reset tree) and in the flow's own extraction | top-signoff-4, top-route-8, bebfe9c |
| Hold, also at FF | 8 ps uncertainty | tile routed +1.0 ps at FF; top routed in sign-off met at SS, -2.7 ps at FF (11 endpoints), shift -43.2 ps at FF; the flow's own extraction -3.6 ps at FF | tile-signoff-4 (567ed76), top-signoff-4 and top-route-8 (bebfe9c) |
| Top core tree at SS | figure only | routed 547.4 to 807.7 ps, mean 658.2 ps | top-route-8 (bebfe9c) |
| Top routing | no overflow, then clean | 5,421 overflows at global route (118 on M2 to M6; 5,303 on M7 in the gcell rows along the tiles' spine-side edges); 0 router violations after nine passes, sign-off's routing check clean | top-route-8, top-signoff-4, bebfe9c |
| Tile DRC and LVS | clean | clean, 0 router violations | tile-signoff-2, 56d36ab |
| Top DRC | clean | pass on 249 of 1,242 sampled windows (107,175 markers only in rules that stock blocks break) | top-signoff-4 (drc), top-route-8, bebfe9c |
| Tile cells | about 23,000 planned | 37,236 synthesized, 37,781 placed | tile-synth-2, tile-place-1 |
| Top cells | about 15,000 planned | 19,900 synthesized, 27,409 placed, 34,733 routed | top-route-8, bebfe9c |
| Tile aspect | 1.2:1 | 1.200 (125.388 x 104.490 um) | tile-place-1 |
| Tile utilization | 54% final | 54.4% routed | tile-signoff-2, 56d36ab |
| Tile M6 reserved for the top | a third | 32.9 of 104.5 um of height | tile-place-1 |
| Top channels | at most 12 um | 11.880 spine, 11.808 strips, 4.050 edges, 3.924 to 4.068 gaps | top-place-3 |
| SLVT share | at most 28% | tile 20.01%, top 1.90% (final databases) | own-checks-4, e1a0d64 |
| Static IR drop, each rail | 3% at 1.25 x peak | tile rail 0.53% (3.7 mV); top VDD 4.78%, VSS 4.54%, VDD_TILE 3.60% (sign-off's top share 1.8%) | tile-signoff-2 (56d36ab), top-signoff-4 (bebfe9c, bump list of c2b7b9b) |
| Tile power, workload at TT | figure only | 10.02 mW (clock 2.64 mW, leakage 0.14 mW) | tile-signoff-2 |
| Coverage, lines and branches | 90% | tile 100% and 100%; top 99.8% and 99.7% | ci_tile_cov, ci_top_cov, d40d4d8 |
| Clamps | every tile output through a clamp | 3,416 tile outputs, each to a clamp only (final top) | own-checks-4, e1a0d64 |
| Power-off four-state simulation | no block output unknown | none unknown; quads correct after the power cycle (final top) | own-checks-4, e1a0d64 |
| Mutants | 26 of 30, 14 of 20 | tile 26 of 30 and 20 of 20 (tile-signoff-2); top 25 of 30 and 19 of 20 on the RTL of R28 (26 of 30 on c1d1bb1) | tile-signoff-2, top-func-9 (7fc83af), top-rtl-2 (c1d1bb1) |
| Protocol models | no error | link 12.3 M states, pipe 5.5 M states, no error | models, d24b20e |

`LANES` is 8. A smaller lane count would bring the tile nearer its planned 23,000 cells but cannot reach
the throughput goal of 64 samples per clock (6 lanes give 42.7), so the planned tile size is corrected to
about 37,000 cells instead, within the specification's tile limit of 46,000.

## Open items

Every check that sign-off does not pass stands in `signoff/pending` with its figure and cause. At the top
level (top-signoff-4 on the database of top-route-8):

- Timing: setup -107.5 ps at SS (382 endpoints), every worst path from the core reset synchronizer in the
  west strip across the die to the east buffers and link stages. The RTL now gives each unit a local reset
  stage (design review R28), which has not yet been through the flow. Hold -2.7 ps at FF (11 endpoints) and
  -43.2 ps in shift at FF (the ring-to-core configuration copies).
- Slew: 320 pins over the limit at SS, the worst on the scan enable tree at clock gate SE pins. The repair
  rounds on the routed top that address slew and shift hold do not route yet (the shift round's detailed
  route diverged on top-route-8), so they are left out of the default flow.
- Clocks: port skew 99.3 ps at SS against 45.5 ps (9 of 951 port registers over, behind the tree's
  long-wire repeaters at the die's lower west corner); clock slew 94.8 ps against 60 ps at 34 clock pins at TT.
- Supply: static drop VDD 4.78%, VSS 4.54%, VDD_TILE 3.60% against 1.8% for the top share. The strips had
  no M8 at the result bands' height and half the M9 straps were never drawn. The grid stage now draws both;
  a drop analysis of top-route-8 (bebfe9c) with the band pairs read VDD 1.47%, VSS 3.49% and VDD_TILE
  3.27% (top-ir-probe-1). VSS and VDD_TILE need VDD_TILE bump columns over each tile's middle. The new grid
  has not been through the drop analysis or drc.
- Mutants at the top: 25 of 30 on the R28 RTL against 26. The survivor that R28 adds, the scan-mode bypass
  of a result station's reset stage, needs a bench case with quads on the scan clock.
- The well check of lvs reports the tiles' own 1,520 n-wells without a tap, since at the top it does not
  reach the tap cells inside the hardened tile. This is a limit of the sign-off command (tried again in
  top-signoff-4, same result); the project's check `make check-tile-cell` stands in and shows that the top's
  tile cell equals the tile GDS that passed the tile's sign-off, tap cells included.
- drc judged 249 of the die's 1,242 windows, drawn by the command; other windows were not checked.
- The project's own checks (flat timing, clamps, power-off and reset simulations, scan shift) have not run
  on top-route-8; on top-route-7 (own-checks-4) flat timing failed (setup -96.9 ps at SS, hold -21.5 ps at
  FF) and the rest passed.

The power intent (`doc/power.upf`) is written and not yet read by any run. Review row R24 (culling lost
after groups with no coverage) is open, and the model findings R22 and R23 have no bench case that fails
without their fix. One branch of the power control (a power-off request withdrawn before its drain ends)
is reached by no bench run, since the interface does not define it.

## Documents

The documents in `doc/` are written in reStructuredText.

- Dalesman-HIZ Design Specification: the design, its pipeline, summary rules, credit
  loops, power states, floorplan and the derivation of sizes and budgets.
- Dalesman-HIZ Interface Specification: ports, records, registers and the behaviour
  that the testbench checks.
- Dalesman-HIZ Design Review: the review findings, their fixes and the tests
  that cover them.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator and KLayout. `make model`
also needs Rumur (Debian package `rumur`), which is not part of the test command.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants at both levels, the tile flow through global placement with its checks, the top's synthesis and early sign-off of both levels (`.ci/run` calls it) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make place-tile`, `make place-top` | each level through detailed placement |
| `make model` | the Murphi models of the link protocol and the tile pipeline |

Build results go to `build/`, which is never committed.
