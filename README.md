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
merged (top-route-6, commit 8214f59), but not clean: 2,908 router violations remain in and beside the
spine, and its full sign-off (top-signoff-2) ends in SIGNOFF FAIL, each miss listed in `signoff/pending`
with its figure.

The RTL was frozen at commit d40d4d8. Two changes followed with reasons from the first full sign-off of
the top (design review R25 and R26, commit c1d1bb1), and the RTL is frozen again at c1d1bb1. A later RTL
change needs a reason from a report, a review or a failing test.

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
| Core clock at SS, top after its clock trees | 909 ps | WNS -10.7 ps (placement estimate); -257.0 ps at global route | top-route-6, 8214f59 |
| Core clock at SS, top routed | 909 ps | WNS -215.6 ps (sign-off, own extraction and flat timing the same); TNS -52,983 ps own, -74,853 ps flat | top-route-6, top-signoff-2, own-checks-3, 8214f59 |
| Hold, also at FF | 8 ps uncertainty | tile routed +1.0 ps at FF; top routed -37.4 ps at SS, -76.5 ps at FF (sign-off, tile views), -57.1 ps at FF flat (1,143 endpoints) | tile-signoff-4 (567ed76), top-signoff-2 and own-checks-3 (8214f59) |
| Top core tree at SS | figure only | routed 566.3 to 772.3 ps, mean 651.8 ps; after the trees 495.6 to 697.0 ps, mean 582.3 ps | top-route-6 (8214f59) |
| Top routing | no overflow, then clean | 6,453 overflows at global route; 2,908 router violations after four passes; drc 22 of 25 rule items fail | top-route-6, top-signoff-2, 8214f59 |
| Tile DRC and LVS | clean | clean, 0 router violations | tile-signoff-2, 56d36ab |
| Tile cells | about 23,000 planned | 37,236 synthesized, 37,781 placed | tile-synth-2, tile-place-1 |
| Top cells | about 15,000 planned | 19,900 synthesized, 26,628 placed, 33,596 routed | top-route-6, 8214f59 |
| Tile aspect | 1.2:1 | 1.200 (125.388 x 104.490 um) | tile-place-1 |
| Tile utilization | 54% final | 54.4% routed | tile-signoff-2, 56d36ab |
| Tile M6 reserved for the top | a third | 32.9 of 104.5 um of height | tile-place-1 |
| Top channels | at most 12 um | 11.880 spine, 11.808 strips, 4.050 edges, 3.924 to 4.068 gaps | top-place-3 |
| SLVT share | at most 28% | tile 20.01%, top 1.66% (final databases) | own-checks-3, 8214f59 |
| Static IR drop, each rail | 3% at 1.25 x peak | tile rail 0.53% (3.7 mV); top VDD 4.51%, VSS 4.32%, VDD_TILE 3.83% (sign-off's top share 1.8%) | tile-signoff-2 (56d36ab), top-signoff-2 (8214f59) |
| Tile power, workload at TT | figure only | 10.02 mW (clock 2.64 mW, leakage 0.14 mW) | tile-signoff-2 |
| Coverage, lines and branches | 90% | tile 100% and 100%; top 99.8% and 99.7% | ci_tile_cov, ci_top_cov, d40d4d8 |
| Clamps | every tile output through a clamp | 3,416 tile outputs, each to a clamp only (final top) | own-checks-3, 8214f59 |
| Power-off four-state simulation | no block output unknown | none unknown; quads correct after the power cycle (final top) | own-checks-3, 8214f59 |
| Mutants | 26 of 30, 14 of 20 | tile 26 of 30 and 20 of 20 (tile-signoff-2); top 26 of 30 | tile-signoff-2, top-rtl-2 and top-signoff-2 (c1d1bb1) |
| Protocol models | no error | link 12.3 M states, pipe 5.5 M states, no error | models, d24b20e |

`LANES` is 8. A smaller lane count would bring the tile nearer its planned 23,000 cells but cannot reach
the throughput goal of 64 samples per clock (6 lanes give 42.7), so the planned tile size is corrected to
about 37,000 cells instead, within the specification's tile limit of 46,000.

## Open items

Every check that sign-off does not pass stands in `signoff/pending` with its figure and cause. At the top
level (top-signoff-2 on the database of top-route-6):

- Routing: global route leaves 6,453 overflows, most of the vertical ones on M7 in gcell rows over the
  tiles' edges whose cause in the router is not known, the horizontal ones in and beside the spine; four
  detailed-route passes leave 2,871 violations there, and drc and the shorts of lvs follow from them.
- Timing: setup -215.6 ps at SS, from the core reset synchronizer into the result buffers' clock gates;
  hold -76.5 ps at FF at the quad inputs, -99.8 ps in shift. No stage after the clock trees repairs on
  routed parasitics yet: the repair round `flow/top/eco.tcl` (`make TOP_ECO=1`) repairs on the routed
  top's own extraction but its detailed route rerouted every net (top-eco-2), so it is off by default.
- Slew: 283 pins over the limit, the worst on the `scan_mode` net, which the functional constraints hold
  constant, so no stage buffers it.
- Supply: static drop VDD 4.51%, VSS 4.32%, VDD_TILE 3.83% against 1.8% for the top share.
- The well check of lvs reports the tiles' own 1,520 n-wells without a tap, since at the top it does not
  reach the tap cells inside the hardened tile. This is a limit of the sign-off command; the project's
  check `make check-tile-cell` stands in and shows that the top's tile cell equals the tile GDS that
  passed the tile's sign-off, tap cells included.
- The tile's sign-off report predated the top RTL change of commit c1d1bb1, so the levels check failed
  in top-signoff-2; the tile's sign-off has since passed again (tile-signoff-5) and the top's has not
  run since.
- Flat timing across both levels (own-checks-3) fails as sign-off does; every project check, the flat
  script included, failed on its bad input.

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
