# Dalesman-HIZ

Dalesman-HIZ is the depth prepass and early-stencil unit of one raster engine of a desktop GPU, built in
ASAP7 for a 1.1 GHz core clock at the SS corner. It takes rasterized 2x2 quads with 8x coverage on two
256-bit channels, tests every covered sample against the D24S8 values of an external depth cache, writes
the passing samples back, and sends each quad's triangle ID and visible coverage to the visibility buffer.
Eight identical hardened tiles (`hiz_tile`) do the per-sample work on a switchable rail (`VDD_TILE`), and
the top (`hiz_top`) holds the input steering, the result merge, the register ring, the power controller
and the isolation clamps on the always-on rail (`VDD`).

![Routed top level: two rows of four tiles on a central spine](runs/hiz_top_final.png)

The design is **not signed off**: every check of both levels' sign-off passes but one, the well check
of the top's lvs, which the command cannot serve for a top with hardened blocks (a `tool:` row,
below), and the project's own flat timing of the whole die misses setup and hold (below). The tile's full
sign-off ends in SIGNOFF PASS (tile-signoff-9, commit 3863328, on tile-route-5).
The top's layout is top-route-18: `make top` on commit fb5307e, with the stages up to the detailed route
as top-route-17 made them, routed to GDS with the tile's GDS merged, 0 router violations, and all of its
hand-off views. Its full sign-off, top-signoff-14 (commit b01eb4a, recorded in `runs/signoff.csv`), ends
in SIGNOFF OPEN, with 29 checks passed: setup at SS (+3.3 ps), hold in every mode at every corner (scan
shift included, with every input at 0 ns), port skew and clock slew, the static drop of all three rails
on the 50 um bump array, routing, drc, electrical, power (98.37 mW), bench, coverage, mutants and
equivalence among them.

The top as laid out:

- scan shift and capture time every input, the reset pins included, from 0 ns after the shift clock's
  edge, as the scan pins are, and the shift repair stages keep the functional inputs' budgets
  (`flow/top/shift_budgets.tcl`);
- the bumps form a square array at 50 um pitch: 11 columns at x = 6.012 to 506.012 um and 5 rows at
  y = 14.480 to 214.480 um from the block's lower left corner, 8 `VDD`, 20 `VDD_TILE` and 27 `VSS` bumps,
  as the Design Specification, section 7.7, and the Integration Notes state;
- `make top` also writes the top's abstract LEF and its Liberty views at SS, TT and FF (`make views-top`);
- the design's assertions are off in scan mode until the next reset (simulation only; no gate changes);
- the repair rounds on the routed top (`flow/top/eco.tcl`): the functional round moves late clock
  subtrees onto earlier nets in up to three passes, upsizes clock leaves above 45 ps, and repairs setup,
  slew and hold, each hold delay cell leaving 15 ps of setup on its path; the delay cell recovery
  (`flow/top/recover.tcl`) then gives every delay cell under 20 ps of functional setup a smaller cell, or
  none, where hold in func, iso and shift at SS and FF keeps 10 ps; the shift round repairs scan-shift
  hold under the same setup rule and routes the whole top again. The rounds time the nets without wires
  on placement estimates and release the clamps for their electrical repair.

Earlier layouts and their sign-offs are recorded in `runs/top_route.rst`.

The RTL was frozen at commit d40d4d8. Two changes followed with reasons from the first full sign-off of
the top (design review R25 and R26, commit c1d1bb1). A third, local reset stages in the top's units
(design review R28, commit 7fc83af), follows from top-signoff-4's setup misses on the core reset's paths
across the die. The fourth, the assertions' scan-mode flag (commit 31d9484), follows from the bench run
`scan_shift`, which failed on the earlier RTL; the flag is for simulation only, and the tile's
synthesized database is byte-identical. A later RTL change needs a reason from a report, a review or a
failing test.

## Targets and measured results

Each figure names the run that made it (records in `runs/`) and the commit it ran on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained 8x prepass (the two channels on different screen tiles) | at least 64 samples per clock | 64.00 | bench-3 (workload), c8e570e |
| Throughput, quads in screen-tile order (the two channels on different screen tiles) | at least 64 samples per clock | 64.00 | bench-3 (order), c8e570e |
| Throughput, both channels on one screen tile at once (4 by 2 blocks of screen tiles in turn) | figure only | 42.67: the steering sends one quad a cycle to that tile | bench-3 (order, second part), c8e570e |
| Throughput, random screen tiles | figure only | 51.80 | bench-3 (random), c8e570e |
| Core clock at SS, tile | 909 ps | WNS +48.5 ps after placement | tile-place-1, 2f2076a |
| Core clock at SS, top | 909 ps | WNS +11.2 ps after placement | top-place-3, 016c706 |
| Core clock at SS, tile routed | 909 ps | WNS +8.2 ps, full sign-off | tile-signoff-2 (56d36ab) to tile-signoff-9 (3863328) |
| Core clock at SS, top after its clock trees | 909 ps | WNS +4.7 ps after the trees (placement estimate), -7.8 ps at global route | top-route-17 (1f239b3), whose stages up to the detailed route top-route-18 keeps |
| Core clock at SS, top routed | 909 ps | WNS +3.3 ps in full sign-off (the south result buffer's `holding` into its `vis_data[4]`) | top-signoff-14 (top-route-18, b01eb4a) |
| Hold, also at FF | 8 ps uncertainty | tile routed +1.0 ps at FF; top +3.8 ps at FF, +15.8 ps at SS, +9.3 ps at TT in func and iso, and +2.4 ps at FF in scan shift with every input at 0 ns | tile-signoff-9 (3863328), top-signoff-14 (top-route-18, b01eb4a) |
| Top core tree at SS | figure only | routed 606.2 to 814.1 ps, mean 686.2 ps (the flow's extraction) | top-route-18 (fb5307e) |
| Top power, workload at TT | figure only | 98.37 mW, of which the tiles 80.18 mW | top-signoff-14 (top-route-18, b01eb4a) |
| Top clocks: port skew, clock slew | 45.5 ps; 60 ps at TT | port skew 38.7 ps at SS, 34.8 ps at TT and 31.1 ps at FF (`u_core_reset_sync.stage2`, 0 of 950 port registers over); clock slew 57.89 ps at TT (0 of 6,330 pins over) | top-signoff-14 (top-route-18, b01eb4a) |
| Top routing | no overflow, then clean | 0 router violations, and sign-off's routing check finds nothing; global route still overflows in the M7 gcell rows along the tiles' spine-side edges (5,655, 5,566 on M7, top-route-17's global route) | top-signoff-14 (top-route-18, b01eb4a) |
| Tile DRC and LVS | clean | clean, 0 router violations | tile-signoff-2 (56d36ab) to tile-signoff-9 (3863328) |
| Top DRC | clean | pass on 249 of 1,242 sampled windows (114,652 markers only in the 22 rules that stock blocks break) | top-signoff-14 (top-route-18, b01eb4a) |
| Tile cells | about 23,000 planned | 37,236 synthesized, 37,781 placed | tile-synth-2, tile-place-1 |
| Top cells | about 15,000 planned | 20,096 synthesized, 38,015 placed and routed | top-route-18 (fb5307e) |
| Tile aspect | 1.2:1 | 1.200 (125.388 x 104.490 um) | tile-place-1 |
| Tile utilization | 54% final | 54.4% routed | tile-signoff-2, 56d36ab |
| Tile M6 reserved for the top | a third | 32.9 of 104.5 um of height | tile-place-1 |
| Top channels | at most 12 um | 11.880 spine, 11.808 strips, 4.050 edges, 3.924 to 4.068 gaps | top-place-3 |
| SLVT share | at most 28% | tile 20.01%, top 2.19% (final databases) | own-checks-11 (top-route-18) |
| Static IR drop, each rail | 3% at 1.25 x peak | tile rail 0.52% (3.6 mV); top with the 50 um bump array: VDD 1.44%, VDD_TILE 1.61%, VSS 1.55% against the top's share of 1.8% | tile-signoff-9 (3863328), top-signoff-14 (top-route-18, b01eb4a) |
| Tile power, workload at TT | figure only | 10.02 mW; clock 2.64 mW and leakage 0.14 mW in tile-signoff-8 (a109d96) | tile-signoff-9 (3863328) |
| Coverage, lines and branches | 90% | tile 100% and 100%; top 99.8% and 99.7% | tile-signoff-9 (3863328), top-signoff-14 (top-route-18, b01eb4a) |
| Clamps | every tile output through a clamp | 3,416 tile outputs, each to a clamp only (final top) | own-checks-11 (top-route-18) |
| Power-off four-state simulation | no block output unknown | none unknown; quads correct after the power cycle (final top) | own-checks-11 (top-route-18) |
| Mutants | 26 of 30, 14 of 20 | tile 26 of 30 and 20 of 20; top 26 of 30 and 19 of 20 | tile-signoff-9 (3863328), top-signoff-14 (top-route-18, b01eb4a) |
| Protocol models | no error | link 12.3 M states, pipe 5.5 M states, no error | models, d24b20e |

`LANES` is 8. A smaller lane count would bring the tile nearer its planned 23,000 cells but cannot reach
the throughput goal of 64 samples per clock (6 lanes give 42.7), so the planned tile size is corrected to
about 37,000 cells instead, within the specification's tile limit of 46,000.

## Open items

Every check that sign-off does not pass stands in `signoff/pending` with its figure and cause. At the top
level, from top-signoff-14 (top-route-18, b01eb4a):

- The well check of lvs reports the tiles' own 1,520 n-wells without a tap, since at the top it does not
  reach the tap cells inside the hardened tile. This is a limit of the sign-off command (tried again in
  top-signoff-7 to top-signoff-14 with signoff 1.6d, same result); the project's check
  `make check-tile-cell` stands in and shows that the top's tile cell equals the tile GDS that passed the
  tile's sign-off, tap cells included (own-checks-11).
- drc judged 249 of the die's 1,242 windows, drawn by the command; other windows were not checked. In
  those, it found markers only in the rules that stock blocks break.
- The project's own checks on top-route-18 (own-checks-11) pass but for flat timing: setup -58.8 ps at SS
  in func and -51.2 ps in iso (worst `u_tile3`'s queue credit into the steering's `credit_free[3]`; flat
  timing counts the port budgets from registers inside the tiles), and hold -18.2 ps at FF in every mode
  into the tiles' input registers, which the tiles' views do not show at the top; see
  `runs/own_checks.rst`.
- Mutants at the top: 26 of 30 caught, at the bar. The four survivors (the power control's drain term, a
  tile's idle constant, the scan output gate, a row's idle term) have no bench case that reaches them
  through the interface.

Weaknesses of the top's timing, all within sign-off's limits: setup at SS has +3.3 ps to spare (the south
result buffer's `holding` into its `vis_data[4]`); hold at FF has +3.8 ps in func and iso (the steering's
channel 1 slots into its bus registers) and +2.4 ps in scan shift, at the south result buffer's
`read_select[0]` from `vis1_ready`, whose functional setup budget leaves little room for more delay there;
port skew reads 38.7 ps at SS against 45.45 ps, at the core reset synchronizer, whose clock feeds one of
the functional round's grafts. The delay cell recovery estimates a smaller cell's delay from the kit's
table at small load, and judges one change a setup path.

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
- Dalesman-HIZ Integration Notes: what the chip must give the block (scan, the tile rail, the bump
  array, the scan-mode input timing that sign-off assumes) and the make targets of the hand-off views.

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
| `make tile`, `make top` | each level to GDS, picture, timing reports and its hand-off views (abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, DEF); the top's flow ends with the repair rounds on the routed top (`TOP_ECO=0` takes the route stage's database instead) |
| `make views-top` | the top's abstract LEF and Liberty views from its final database |
| `make signoff` | both levels rebuilt, each level's full sign-off, then the project's own checks and their bad inputs |

Build results go to `build/`, which is never committed.
