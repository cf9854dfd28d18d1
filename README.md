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
signed off again with the same figures in tile-signoff-4). The top is routed to GDS with the tile's GDS
merged (top-route-5, commit df9f56a), but not clean: 2,403 router
violations remain in and beside the spine, and its first full sign-off (top-signoff-1) ends in
SIGNOFF FAIL, each miss listed in `signoff/pending` with its figure.

The RTL is frozen at commit d40d4d8. A later RTL change needs a reason from a report, a review or a
failing test.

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
| Core clock at SS, top after its clock trees | 909 ps | WNS -91.4 ps (placement estimate) | top-route-4, 69bdbbd |
| Core clock at SS, top routed | 909 ps | WNS -125.3 ps, TNS -5,743 ps (own extraction; sign-off and flat timing the same) | top-route-5, top-signoff-1, own-checks-2, df9f56a |
| Hold, also at FF | 8 ps uncertainty | tile routed +1.0 ps at FF; top routed -101.2 ps at SS, -71.4 ps at FF (2,938 endpoints flat) | tile-signoff-4 (567ed76), top-route-5 and own-checks-2 (df9f56a) |
| Top core tree at SS | figure only | routed 520.7 to 862.6 ps, mean 708.2 ps; after the trees mean 601.1 ps | top-route-5 (df9f56a), top-route-4 (69bdbbd) |
| Top routing | no overflow, then clean | 6,963 overflows at global route; 2,403 router violations after five passes; drc 18 of 21 rule items fail | top-route-5, top-signoff-1, df9f56a |
| Tile DRC and LVS | clean | clean, 0 router violations | tile-signoff-2, 56d36ab |
| Tile cells | about 23,000 planned | 37,236 synthesized, 37,781 placed | tile-synth-2, tile-place-1 |
| Top cells | about 15,000 planned | 19,827 synthesized, 26,470 placed, 33,147 routed | top-place-3, top-route-5 |
| Tile aspect | 1.2:1 | 1.200 (125.388 x 104.490 um) | tile-place-1 |
| Tile utilization | 54% final | 54.4% routed | tile-signoff-2, 56d36ab |
| Tile M6 reserved for the top | a third | 32.9 of 104.5 um of height | tile-place-1 |
| Top channels | at most 12 um | 11.880 spine, 11.808 strips, 4.050 edges, 3.924 to 4.068 gaps | top-place-3 |
| SLVT share | at most 28% | tile 20.01%, top 2.44% (final databases) | own-checks-2 |
| Static IR drop, each rail | 3% at 1.25 x peak | tile rail 0.53% (3.7 mV); top VDD 15.46%, VSS 10.67%, VDD_TILE not judged (in pieces) | tile-signoff-2, top-signoff-1 |
| Tile power, workload at TT | figure only | 10.02 mW (clock 2.64 mW, leakage 0.14 mW) | tile-signoff-2 |
| Coverage, lines and branches | 90% | tile 100% and 100%; top 99.8% and 99.7% | ci_tile_cov, ci_top_cov, d40d4d8 |
| Clamps | every tile output through a clamp | 3,416 tile outputs, each to a clamp only (final top) | own-checks-2 |
| Power-off four-state simulation | no block output unknown | none unknown; quads correct after the power cycle (final top) | own-checks-2 |
| Mutants | 26 of 30, 14 of 20 | tile 26 of 30 and 20 of 20 (tile-signoff-2); top 25 of 30 (pending) and 19 of 20 | tile-signoff-2, ci_top_cov, d40d4d8 |
| Protocol models | no error | link 12.3 M states, pipe 5.5 M states, no error | models, d24b20e |

`LANES` is 8. A smaller lane count would bring the tile nearer its planned 23,000 cells but cannot reach
the throughput goal of 64 samples per clock (6 lanes give 42.7), so the planned tile size is corrected to
about 37,000 cells instead, within the specification's tile limit of 46,000.

## Open items

Every check that sign-off does not pass stands in `signoff/pending` with its figure and cause. At the top
level (top-signoff-1 on the database of top-route-5, with `hiz_top_cross` for the crossing and
structure entries written after it):

- Routing: global route leaves 6,963 overflows, most of the vertical ones in gcell rows over the tiles'
  edges whose cause in the router is not known, the horizontal ones in and beside the spine; five
  detailed-route passes leave 2,403 violations, 2,252 of them in and beside the spine (run record Top
  Clock Trees and Global Route). The horizontal demand along the spine has to come down at its source.
- Timing: the steering's quad input registers sit behind split clock gates on a balance buffer's 180 um
  net and are clocked about 100 ps after the mean, so the quad inputs miss hold at both corners; the
  trees' stage read the constraints before its own tree edits and so did not repair them (the probe with
  the constraints read again is committed for the next run, not in top-route-5); routed clock wires then
  move the tree's mean from 601 ps to 712 ps at SS at global route (708 ps routed, top-route-5), unevenly.
- Supply: `VDD_TILE` is in pieces on the die (one for each tile column); `VDD` is fed by five bumps over
  the spine only, and drops 15.5% at the west strip.
- Gate simulation: from a random start the tile reset is released until the first clock edge, and the
  tile's queue assertions fire at time 0; the tile reset should assert with the core reset
  synchronizer's output (an RTL change).
- Crossings: three status and handshake synchronizers take logic that joins two core registers (an RTL
  change: a register of their own in the core domain).
- The tiles lose their fixed placement status in the top's placement stage, which the floorplan check
  of the project reports on the final top (own-checks-2).
- Flat timing across both levels (own-checks-2) fails as sign-off does: setup -125.3 ps at SS, hold
  -71.4 ps at FF in func and iso; shift setup passes. Its bad input (`make check-bad-inputs`) had not
  run when these records were written, so the script is not yet seen to fail on it.

The top's mutant score (25 of 30) stands as before. The power intent (`doc/power.upf`) is written and not
yet read by any run. Review row R24 (culling lost after groups with no coverage) is open, and the model
findings R22 and R23 have no bench case that fails without their fix. One branch of the power control (a
power-off request withdrawn before its drain ends) is reached by no bench run, since the interface does
not define it.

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
