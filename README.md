# Dalesman-HIZ

Dalesman-HIZ is the depth prepass and early-stencil unit of one raster engine of a desktop GPU, built in
ASAP7 for a 1.1 GHz core clock at the SS corner. It takes rasterized 2x2 quads with 8x coverage on two
256-bit channels, tests every covered sample against the D24S8 values of an external depth cache, writes
the passing samples back, and sends each quad's triangle ID and visible coverage to the visibility buffer.
Eight identical hardened tiles (`hiz_tile`) do the per-sample work on a switchable rail (`VDD_TILE`), and
the top (`hiz_top`) holds the input steering, the result merge, the register ring, the power controller
and the isolation clamps on the always-on rail (`VDD`).

![Placed top level: two rows of four tiles on a central spine](runs/hiz_top_place.png)

The design is **not signed off**. The tile is routed to GDS and its full sign-off ends in SIGNOFF PASS
(tile-signoff-3, on commit 56d36ab, recorded in `runs/signoff.csv`; rebuilt from an empty build folder and
signed off again with the same figures in tile-signoff-4). The top is placed and has its clock trees on
the routed tile's views (top-route-2); its global route does not yet converge, so its routing, GDS and
full sign-off are open.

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
| Core clock at SS, top after its clock trees | 909 ps | WNS -59.3 ps (placement estimate) | top-route-2, 63f6ec6 |
| Hold, also at FF | 8 ps uncertainty | tile routed +1.0 ps at FF; top after its trees -4.4 ps at FF | tile-signoff-4 (567ed76), top-route-2 (63f6ec6) |
| Top core tree at SS | figure only | 421.7 to 726.5 ps, mean 601.3 ps (was mean 846.5 ps) | top-route-2 (63f6ec6), top-cts-3 (567ed76) |
| Top routing | no overflow, then clean | not routed; global route probe 6,988 overflows after five iterations | top-route-2 probe, 99c0b3d |
| Tile DRC and LVS | clean | clean, 0 router violations | tile-signoff-2, 56d36ab |
| Tile cells | about 23,000 planned | 37,236 synthesized, 37,781 placed | tile-synth-2, tile-place-1 |
| Top cells | about 15,000 planned | 19,827 synthesized, 26,470 placed | top-place-3 |
| Tile aspect | 1.2:1 | 1.200 (125.388 x 104.490 um) | tile-place-1 |
| Tile utilization | 54% final | 54.4% routed | tile-signoff-2, 56d36ab |
| Tile M6 reserved for the top | a third | 32.9 of 104.5 um of height | tile-place-1 |
| Top channels | at most 12 um | 11.880 spine, 11.808 strips, 4.050 edges, 3.924 to 4.068 gaps | top-place-3 |
| SLVT share | at most 28% | tile 21.9%, top 2.2% (placed) | tile-place-1, top-place-3 |
| Static IR drop, each rail | 3% at 1.25 x peak | tile rail 0.53% (3.7 mV); top not yet run | tile-signoff-2 |
| Tile power, workload at TT | figure only | 10.02 mW (clock 2.64 mW, leakage 0.14 mW) | tile-signoff-2 |
| Coverage, lines and branches | 90% | tile 100% and 100%; top 99.8% and 99.7% | ci_tile_cov, ci_top_cov, d40d4d8 |
| Clamps | every tile output through a clamp | 3,416 tile outputs, each to a clamp only (top after its clock tree) | own checks |
| Power-off four-state simulation | no block output unknown | none unknown; 80 quads after power-up correct (top after its clock tree) | own checks |
| Mutants | 26 of 30, 14 of 20 | tile 26 of 30 and 20 of 20 (tile-signoff-2); top 25 of 30 (pending) and 19 of 20 | tile-signoff-2, ci_top_cov, d40d4d8 |
| Protocol models | no error | link 12.3 M states, pipe 5.5 M states, no error | models, d24b20e |

`LANES` is 8. A smaller lane count would bring the tile nearer its planned 23,000 cells but cannot reach
the throughput goal of 64 samples per clock (6 lanes give 42.7), so the planned tile size is corrected to
about 37,000 cells instead, within the specification's tile limit of 46,000.

## Open items

Every item that sign-off does not yet pass in the checks that CI runs stands in `signoff/pending` with its
figure: the top's mutant score (25 of 30). The top is not routed (run record Top Clock Trees and Global
Route): horizontal room along the spine and in the tiles' M6 bands does not carry the link, result and
configuration buses as placed (a global route probe without timing leaves 6,988 overflows after five
iterations), and the flow's timing-driven global route stage did not report within 30 minutes. After the trees the top misses setup by 59.3 ps at SS and hold by 4.4 ps at
FF (placement estimates), with 1,625 functional and 4,495 shift hold buffers; a split clock gate that
drives its branch across a long wire leaves the quad input registers about 55 ps after the mean. The
top's full sign-off, its IR drop and power, and the project's own checks on the final top netlist have
not run; nor has the flat timing script (`make check-flat`, also in `make checks-own` and, with its bad
input, in `make check-bad-inputs`), which needs both final netlists and has not yet been seen to fail on
its bad input. The power intent (`doc/power.upf`) is written and not yet read by any run. Review row R24
(culling lost after groups with no coverage) is open, and the model findings R22 and R23 have no bench
case that fails without their fix. One branch of the power control (a power-off request withdrawn before
its drain ends) is reached by no bench run, since the interface does not define it.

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
