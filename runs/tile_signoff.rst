.. ============================================================================
.. tile_signoff.rst  --  run record, tile rebuilt and signed off
.. ============================================================================

=======================
Tile Full Sign-off
=======================

1. Runs
=======

tile-route-2 is ``make tile`` from a clean build folder on commit 56d36ab,
at 8 threads: synthesis, floorplan, scan stitch, clock tree, global and
detailed routing, fill, GDS and the views, one corner a session.
tile-signoff-2 is ``signoff run signoff/hiz_tile.toml -j 8`` on its result,
every check in both modes (func, shift) at the SS, TT and FF corners.

The flow changes against tile-signoff-1 were these. Leaf buffers of the
clock tree whose flops lay over 20 um apart are split, one copy per group.
Setup repair at global route keeps a 20 ps margin in place of 10, for the
detailed route's longer wires. The M5 straps are back at the kit's 0.12 um
on a 5.4 um pitch, since the dense M5 gave the same worst drop. The
visibility record's six constant bits stand under an allow entry.

2. Figures
==========

The flow's figures come from its own reports, the rest from the command.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-signoff-1
     - tile-route-2, tile-signoff-2
   * - Setup at global route, SS
     - \-
     - +0.1 ps
   * - Router violations
     - 0
     - 0 (2 after the first passes)
   * - Cells, placed
     - 44,207
     - 44,567
   * - Utilization
     - 54.0%
     - 54.4%
   * - Setup, func, SS
     - -3.7 ps
     - +8.2 ps
   * - Hold, func, FF
     - +3.6 ps
     - +1.0 ps
   * - Clock latency, skew, slew (SS)
     - 270 ps, 93 ps, 59.6 ps
     - 275 ps, 68.5 ps, 47.3 ps
   * - Port skew
     - 60 ps (limit 45.5)
     - 39.1 ps
   * - Scan enable slew
     - up to 505 ps on 80 pins
     - within the limit (electrical passed)
   * - Power, workload at TT
     - not measured
     - 10.02 mW (clock 2.64 mW, leakage 0.14 mW)
   * - Static IR drop
     - not measured
     - 0.53% (3.7 mV)
   * - DRC, LVS
     - clean
     - clean

3. Verdict
==========

tile-signoff-2 passed 26 checks and failed one: ``record``, since
``runs/signoff.csv`` had no row for the tile yet. The run was repeated with
``--record`` to write that row (tile-signoff-3, same commit and build), and
ended ``SIGNOFF PASS hiz_tile: 26 passed``, with frozen, macros, antenna,
rebuilt, levels, goals, faults and record not applicable.

Hold at FF is 1.0 ps, which leaves none of the 4 to 6 ps that flat timing
reads worse inside a block than the block alone. The top's flat timing
check is the place where that is judged.

tile-signoff-5 is ``signoff run signoff/hiz_tile.toml -j 4 --out
build/signoff/hiz_tile_full`` on tile-route-3's database again, after the
top RTL change of commit c1d1bb1, which the tile report lists among its
inputs (top-signoff-2's levels check failed on that). **SIGNOFF PASS
hiz_tile**, 27 checks passed, figures as tile-signoff-3 (setup +8.153 ps,
hold +1.042 ps, 10.02 mW).

tile-route-4 is ``make tile`` from an empty build folder on commit
ef3f9e7 (the tile's flow, RTL and constraints unchanged since c1d1bb1),
at 8 threads; detailed routing ended with 0 violations after its seventh
pass (13,624, 1,688, 1,032, 18, 2, 2, 0).
tile-signoff-6 is ``signoff run signoff/hiz_tile.toml -j 8 --out
build/signoff/hiz_tile_full`` on its result. **SIGNOFF PASS hiz_tile**, 27
checks passed, with the figures of tile-signoff-3 (44,567 cells after
global route, setup +8.153 ps, hold +1.042 ps, 10.02 mW, 49,552 timed
endpoints): the rebuild repeats.

tile-signoff-7 is the same command on commit a02c6b2, since the top's full
run (top-signoff-5) found the tile's whole run older than the top RTL of
design review R28, which the tile's configuration also reads: **SIGNOFF
PASS hiz_tile**, 27 checks passed. The top's levels check then passed on
its own (``--only levels``).

tile-route-5 is ``make tile`` from an empty build folder (a new machine) on
commit 32d304b's tile flow, at 8 threads, in 1 h 13 min; the tile RTL's
simulation-only assertion flags (commit 31d9484) leave its synthesized
database byte-identical, so the stages after synthesis stand. Its figures
equal tile-route-4's: setup +8.2 ps at SS, hold +1.0 ps at FF.
tile-signoff-8 is ``signoff run signoff/hiz_tile.toml --record -j 6 --out
build/signoff/hiz_tile_full`` on it, at commit a109d96 (the bench with the
``scan_shift`` run and the order run's second part): **SIGNOFF PASS
hiz_tile**, 26 checks passed (setup +8.153 ps, hold +1.042 ps, static drop
0.53%, 10.02 mW, mutants and coverage passed); figures in
``runs/signoff.csv``.

tile-signoff-9 is ``signoff run signoff/hiz_tile.toml --record -j 11 --out
build/signoff/hiz_tile_full9`` on tile-route-5 at commit 3863328, beside
the top's sign-off of top-route-18 (13 minutes): **SIGNOFF PASS
hiz_tile**, 26 checks passed; setup +8.153 ps at SS, hold +1.042 ps at FF,
static drop 0.52% (3.63 mV), 10.02 mW, coverage 100% and 100%, mutants 26
of 30 and 20 of 20. ``runs/signoff.csv`` is unchanged by it: its figures
equal tile-signoff-8's.
