.. ============================================================================
.. own_checks.rst  --  run record, the project's own checks
.. ============================================================================

====================
Project's Own Checks
====================

1. Runs
=======

``make checks-own check-bad-inputs`` ran the checks below that the sign-off
command does not make. The tile ones ran on the tile's routed database
(``6_final.odb``). The top's routed database did not exist yet, so the top
ones ran on the top after its clock tree (``4_cts.odb``), and are to be
repeated on the final top.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Check
     - Result
     - Time
   * - clamps
     - 3,416 tile output pins, each reaching only a clamp input
     - under 1 s
   * - scan shift, tile
     - 4 chains of 2,012 to 2,013 flops, 256 bits each shifted through
     - 195 s
   * - scan shift, top
     - 36 chains shifted through, tiles as a chain model
     - 124 s
   * - power-off simulation
     - no block output unknown at any time; after power-up 80 quads give 31
       records and 168 depth-cache writes, all as computed from the
       interface specification; no quad accepted while off
     - 172 s
   * - reset simulation, tile
     - every output known and idle from the first reset edge
     - 5 s
   * - reset simulation, top
     - the same, both resets together and each alone
     - 81 s
   * - SLVT share
     - tile 19.51% of 44,207 cells, top 2.55% of 35,352 cells
     - 1 s
   * - top floorplan targets
     - orientations, 11 channels (widest 11.88 um), 5,449 pins on their
       edges, routing layers
     - 2 s

2. Bad inputs
=============

Each check failed on its bad input, built by an edit script in
``tests/cases/`` on a copy of the database.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Message
   * - clamps
     - tile 3's ``dc_wr_valid`` clamp bypassed
     - u_tile3/dc_wr_valid reaches output3726/A, not a clamp
   * - scan shift
     - chain 1 skips one flop
     - chain 1, 123 of 256 bits wrong
   * - power-off
     - the same clamp removed
     - ``dc3_wr_valid`` unknown while the rail is off
   * - reset
     - reset removed from the flop behind ``link_credit``
     - ``link_credit`` unknown from the first edge
   * - SLVT share
     - every RVT cell swapped to SLVT
     - 69.63%
   * - top floorplan
     - ``u_tile5`` placed R0
     - u_tile5 is R0, expected MX

3. Faults found and fixed
=========================

The clamp check found 12 to 15 repair buffers between tile outputs and their
clamps after placement; the top flow now holds those nets. The reset
simulation found ``scan_out[32]`` unknown in functional mode, since the
stitch had joined the top's chains straight to the pins; the flow now adds
the ``scan_mode`` gate.

4. Not checked
==============

The scan check simulates shift only, with no delays, and compares lengths
with the chain list. The power-off simulation is one directed sequence over
the first four screen tiles of each tile, with writes and records compared
and reads not, and no core reset after power-up. The tile reset check does
not judge ``scan_out``. The top floorplan check does not judge halos or
utilization.

5. On the final top (own-checks-2)
==================================

``make checks-own check-bad-inputs CHECK_FLAT_JOBS=2 -k`` on the final
databases of tile-route-3 and top-route-5 (commit df9f56a):

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Check
     - Result
     - Time
   * - clamps
     - PASS: 3,416 tile output pins, each reaching clamp inputs only
     - 5 s
   * - scan shift, tile and top
     - PASS: tile 4 chains (longest 2,013 flops), top 36 chains, 256 bits
       each, tiles as a chain model
     - \-
   * - power-off simulation
     - PASS: no unknown block output, quads correct after the power cycle
     - \-
   * - reset simulation, tile and top
     - PASS: every output known and idle from the first reset edge
     - \-
   * - SLVT share
     - PASS: tile 20.01% of 44,567 cells, top 2.44% of 33,139 cells
     - 3 and 5 s
   * - top floorplan targets
     - FAIL, 1 of 4: the eight tiles are PLACED, not fixed. The floorplan
       sets them FIRM; the top's placement stage leaves them PLACED (read on
       ``3_place.odb``; ``2_5_scan.odb`` still has FIRM). Channels, pin edges
       and routing layers pass.
     - 14 s
   * - flat timing, func SS / FF
     - FAIL: setup -125.3 ps (311 endpoints, from the north result buffer's
       holding register), hold -71.4 ps (2,938 endpoints, from the core
       reset synchronizer)
     - \-
   * - flat timing, iso SS / FF
     - FAIL, as func
     - \-
   * - flat timing, shift SS
     - PASS: setup WNS 999.9 ps, 217,533 endpoints, every driver annotated
     - \-

The flat runs read both netlists and each tile copy's SPEF (389,675 leaf
instances). When these records were written the shift FF run and the bad
inputs (``check-bad-inputs``, with the flat script's own bad input) had
not finished; the flat script is therefore not yet seen to fail on its bad
input, only on the design itself.

6. On the final top of top-route-6 (own-checks-3)
=================================================

``make -k check-clamps check-scan check-poweroff check-reset check-slvt
check-floorplan-top check-tile-cell``, then ``make check-flat`` and ``make
-k check-bad-inputs``, on the final databases of tile-route-3 and
top-route-6 (commit 8214f59).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - clamps
     - PASS: 3,416 tile output pins, each reaching clamp inputs only
   * - scan shift, tile and top
     - PASS: tile 4 chains (longest 2,013 flops), top 36 chains, 256 bits
       each, tiles as a chain model
   * - power-off simulation
     - PASS: no unknown block output, quads correct after the power cycle
   * - reset simulation, tile and top
     - PASS: every output known and idle from the first reset edge
   * - SLVT share
     - PASS: tile 20.01% of 44,567 cells, top 1.66% of 33,596 cells
   * - top floorplan targets
     - PASS: tiles fixed, channels, pin sides and routing layers as planned
   * - tile cell in the top GDS
     - PASS: the top's ``hiz_tile`` equals the tile GDS, 1,520 tap cells
   * - flat timing, func and iso
     - FAIL: setup -215.6 ps at SS (1,631 endpoints), hold -57.1 ps at FF
       (1,143 endpoints)
   * - flat timing, shift
     - FAIL at FF: hold -99.8 ps (622 endpoints); setup at SS passes
       (+963.4 ps)

Every bad input failed its check on its fault, the flat script's too
(``FAIL flat_timing: 1 of 1 runs failed`` on the delay chain of
tests/cases), so each check of the project is now seen to fail once. The
tile-cell check stands in for sign-off's well check at the top, which
reports the tiles' own 1,520 n-wells without a tap since it does not reach
the tap cells inside the tile; its bad input removes one tap cell from the
top's copy of the tile. Flat hold at FF reads 19 ps better than sign-off's
-76.5 ps on the tile's views, which the next pass has to explain.

7. On the final top of top-route-7 (own-checks-4)
=================================================

``make checks-own`` on the final databases of tile-route-3 and top-route-7
(commit e1a0d64). No check script changed since own-checks-3, whose bad
inputs each failed their check, so the bad inputs were not run again.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - clamps
     - PASS: 3,416 tile output pins, each reaching clamp inputs only
   * - scan shift, tile and top
     - PASS: tile 4 chains (longest 2,013 flops), top 36 chains, 256 bits
       each, tiles as a chain model
   * - power-off simulation
     - PASS: no unknown block output, quads correct after the power cycle
   * - reset simulation, tile and top
     - PASS: every output known and idle from the first reset edge
   * - SLVT share
     - PASS: tile 20.01% of 44,567 cells, top 1.90% of 33,194 cells
   * - top floorplan targets
     - PASS: 11 channels, widest 11.880 um; 5,449 signal pins on their
       planned edges; 38,996 signal nets on M7 and below
   * - tile cell in the top GDS
     - PASS: the top's ``hiz_tile`` equals the tile GDS, 1,520 tap cells
   * - flat timing, func
     - FAIL: setup -96.9 ps at SS (70 endpoints, worst from
       ``u_tile7/u_queue/link_credit`` to ``u_steer.credit_count[31]``),
       hold -21.5 ps at FF (1,438 endpoints, worst from ``dc0_rd_data[45]``
       into the tile's write stage)
   * - flat timing, iso
     - FAIL: setup -86.7 ps at SS (65 endpoints, quad inputs into the
       steering's destination registers), hold -21.5 ps at FF
   * - flat timing, shift
     - FAIL at FF: hold -51.5 ps (569 endpoints, ring-to-core copies);
       setup at SS passes (+1,096.1 ps)

Flat timing and sign-off (on the tile's views) now disagree in both
directions. Flat setup finds a credit return from a tile into the
steering's credit counter at -96.9 ps, which the top's view of the tile
times at -38.8 ps or better; flat hold at FF finds depth-cache returns
inside the tile (-21.5 ps), which neither level's own sign-off sees, while
sign-off's top hold at FF (-43.8 ps on 848 endpoints, at the quad and scan
inputs) reads worse than flat. Both point at the tile views' boundary
figures and the budgets of the ports that cross it; they are not yet
explained.

8. On the final top of top-route-13 (own-checks-6)
===================================================

``make checks-own CHECK_FLAT_JOBS=1 -k`` on the final databases of
tile-route-4 and top-route-13 (commit fc279aa, which reads the corrected
reset input delays). No check script changed since own-checks-5, so the
bad inputs were not run again.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - clamps
     - PASS: 3,416 tile output pins, each reaching clamp inputs only
   * - scan shift, tile and top
     - PASS: tile 4 chains (longest 2,013 flops), top 36 chains (longest
       2,017), 256 bits each, tiles as a chain model
   * - power-off simulation
     - PASS: no unknown block output, quads correct after the power cycle
   * - reset simulation, tile and top
     - PASS: every output known and idle from the first reset edge
   * - SLVT share
     - PASS: tile 20.01% of 44,567 cells, top 2.08% of 36,041 cells
   * - top floorplan targets
     - PASS: tiles, channels, pin sides and routing layers as planned
   * - tile cell in the top GDS
     - PASS: the top's ``hiz_tile`` equals the tile GDS, 1,520 tap cells
   * - flat timing, func and iso
     - FAIL: setup -107.8 ps at SS (211 endpoints in func, worst
       ``vis0_ready`` into ``u_north_results.u_buffer.read_select[11]``;
       52 of them are a tile's result data), hold -30.4 ps at FF (432
       endpoints, worst the link stages into ``u_tile7``'s
       ``link_data_q``)
   * - flat timing, shift
     - FAIL at FF: hold -30.4 ps (429 endpoints, the same link paths and
       ``ring_out_data[0]`` at -26.1 ps; no configuration copy among
       them); setup at SS passes (+718.9 ps)

Flat timing counts the port budgets from a register inside a tile (the
mean over both levels' registers), sign-off from the top's own registers,
so the port paths into the result buffers read 54 ps worse flat. The
configuration copies' shift hold, -51.5 ps flat in own-checks-4, no longer
misses.


9. On the final top of top-route-14 (own-checks-7)
==================================================

``make checks-own CHECK_FLAT_JOBS=1 -k`` on the final databases of
tile-route-4 and top-route-14 (commit 477fe1f), beside top-signoff-9. No
check script changed since own-checks-5, so the bad inputs were not run
again. Flat timing had finished its functional mode when this record was
written and was stopped in the iso mode's slow corner; iso and shift flat
timing were not run on top-route-14.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - clamps
     - PASS: 3,416 tile output pins, each reaching clamp inputs only
   * - scan shift, tile and top
     - PASS: tile 4 chains (longest 2,013 flops), top 36 chains (longest
       2,017), 256 bits each, tiles as a chain model
   * - power-off simulation
     - PASS: no unknown block output, quads correct after the power cycle
   * - reset simulation, tile and top
     - PASS: every output known and idle from the first reset edge
   * - SLVT share
     - PASS: tile 20.01% of 44,567 cells, top 2.18% of 37,369 cells
   * - top floorplan targets
     - PASS: tiles, channels, pin sides and routing layers as planned
   * - tile cell in the top GDS
     - PASS: the top's ``hiz_tile`` equals the tile GDS, 1,520 tap cells
   * - flat timing, func
     - FAIL: setup -80.5 ps at SS (122 endpoints, TNS -4,375 ps; among them
       the result buffers' output clock gate enables), hold -27.2 ps at FF
       (911 endpoints, the link stages into the tiles' ``link_data_q``);
       own-checks-6 read -107.8 ps and -30.4 ps (432 endpoints)
   * - flat timing, iso and shift
     - not run to the end (stopped)


10. On the final top of top-route-15 (own-checks-8)
===================================================

``make checks-own CHECK_FLAT_JOBS=2 -k`` on the final databases of
tile-route-4 and top-route-15 (commit c2fa63b), beside top-signoff-10. No
check script changed since own-checks-5, so the bad inputs were not run
again. A first start on the netlist whose names started with a digit was
stopped with top-signoff-10's first start.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - clamps
     - PASS: 3,416 tile output pins, each reaching clamp inputs only
   * - scan shift, tile and top
     - PASS: tile 4 chains (longest 2,013 flops), top 36 chains (longest
       2,017), 256 bits each, tiles as a chain model
   * - power-off simulation
     - PASS: no unknown block output, quads correct after the power cycle
   * - reset simulation, tile and top
     - PASS: every output known and idle from the first reset edge
   * - SLVT share
     - PASS: tile 20.01% of 44,567 cells, top 2.23% of 37,707 cells
   * - top floorplan targets
     - PASS: tiles, channels, pin sides and routing layers as planned
   * - tile cell in the top GDS
     - PASS: the top's ``hiz_tile`` equals the tile GDS, 1,520 tap cells
   * - flat timing, func
     - FAIL: setup -79.0 ps at SS (262 endpoints, TNS -4,965.3 ps; worst
       ``vis1_ready`` into the south result buffer's ``read_select[0]``,
       then input paths into the steering's slot registers and a tile's
       credit into the steering's credit counter), hold -28.0 ps at FF
       (952 endpoints, the link stages into the tiles' ``link_data_q``)
   * - flat timing, iso
     - FAIL: setup -79.0 ps at SS (239 endpoints), hold -28.0 ps at FF (952
       endpoints), as in func
   * - flat timing, shift
     - FAIL at FF: hold -28.0 ps (956 endpoints, the same link paths);
       setup at SS passes (+714.7 ps)

Against own-checks-7 (top-route-14): functional setup -80.5 to -79.0 ps,
hold at FF -27.2 to -28.0 ps; iso and shift now ran to the end. Flat
timing still counts the port budgets from a register inside a tile
(``u_tile4/link_data_q[2]`` at SS), where sign-off counts them from the
top's own registers, and its worst setup paths are the port paths that
sign-off reads at -6.8 ps or better; the hold misses on the link stages
into the tiles, which the tiles' Liberty views do not show at the top,
remain unexplained.

own-checks-9 (top-route-16)
---------------------------

``make checks-own CHECK_FLAT_JOBS=2 -k`` on tile-route-5 and top-route-16
(commit dc8c8f1's flow):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clamps
     - PASS: every one of 3,416 tile output pins reaches clamp inputs only
   * - scan shift, tile and top
     - PASS: 4 and 36 chains, longest 2,013 and 2,017 flops, 256 bits each
   * - power-off simulation
     - PASS: no unknown block output, quads correct after the power cycle
   * - reset simulation, tile and top
     - PASS: every output known and idle from the first reset edge
   * - SLVT share
     - PASS: tile 20.01% of 44,567 cells, top 2.14% of 37,976 cells
   * - top floorplan targets
     - PASS: tiles, channels, pin sides and routing layers as planned
   * - tile cell in the top GDS
     - PASS: the top's ``hiz_tile`` equals the tile GDS, 1,520 tap cells
   * - flat timing, func and iso
     - FAIL: setup -168.3 ps at SS (355 endpoints, TNS -7,581.6 ps; worst
       ``quad0_valid`` into the steering's clock gate and ``visc_ready``
       into the east buffers' ``read_select``, the paths that sign-off reads
       at -105.05 ps behind the shift round's delay cells), hold -13.8 ps at
       FF (252 endpoints, mostly the tiles' ``link_data_q`` and ``cfg_q``)
   * - flat timing, shift
     - FAIL at FF: hold -14.0 ps; setup at SS passes (+764.4 ps)

Against own-checks-8 (top-route-15): the hold misses into the tiles' input
registers shrink from -28.0 to -13.8 ps; the setup misses follow the shift
round's delay cells (section 18.4 of the top's route record).

own-checks-10 (top-route-17)
----------------------------

``make checks-own CHECK_FLAT_JOBS=2 -k`` on tile-route-5 and top-route-17
(commit 890900f), beside top-signoff-12:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clamps
     - PASS: every one of 3,416 tile output pins reaches clamp inputs only
   * - scan shift, tile and top
     - PASS: 4 and 36 chains, longest 2,013 and 2,017 flops, 256 bits each
   * - power-off simulation
     - PASS: no unknown block output, quads correct after the power cycle
   * - reset simulation, tile and top
     - PASS: every output known and idle from the first reset edge
   * - SLVT share
     - PASS: tile 20.01% of 44,567 cells, top 2.19% of 38,009 cells
   * - top floorplan targets
     - PASS: tiles, channels, pin sides and routing layers as planned
   * - tile cell in the top GDS
     - PASS: the top's ``hiz_tile`` equals the tile GDS, 1,520 tap cells
   * - flat timing, func and iso
     - FAIL: setup -75.1 ps at SS (346 endpoints in func, TNS -5,486.0 ps;
       worst ``quad1_data[156]`` into the steering's slot register, the
       path that sign-off reads at -12.27 ps), hold -18.1 ps at FF (420
       endpoints, TNS -1,914.9 ps; worst ``u_north_config.cfg[14]`` into
       ``u_tile0/cfg_q[14]``)
   * - flat timing, shift
     - FAIL at FF: hold -18.1 ps (429 endpoints); setup at SS passes
       (+601.0 ps)

Against own-checks-9 (top-route-16): flat setup goes from -168.3 to -75.1
ps with the shift round's delay cells off the functional paths, and flat
hold from -13.8 to -18.1 ps, again into the tiles' input registers, which
the tiles' Liberty views do not show at the top. Flat timing counts the
port budgets from registers inside the tiles (the budget reference above),
where sign-off counts them from the top's own registers, so its port setup
figures are not sign-off's.

own-checks-11 (top-route-18)
----------------------------

``make checks-own CHECK_FLAT_JOBS=2 -k`` on tile-route-5 and top-route-18
(commit fb5307e's flow), beside top-signoff-13:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clamps
     - PASS: every one of 3,416 tile output pins reaches clamp inputs only
   * - scan shift, tile and top
     - PASS: 4 and 36 chains, longest 2,013 and 2,017 flops, 256 bits each
   * - power-off simulation
     - PASS: no unknown block output, quads correct after the power cycle
   * - reset simulation, tile and top
     - PASS: every output known and idle from the first reset edge
   * - SLVT share
     - PASS: tile 20.01% of 44,567 cells, top 2.19% of 38,007 cells
   * - top floorplan targets
     - PASS: tiles, channels, pin sides and routing layers as planned
   * - tile cell in the top GDS
     - PASS: the top's ``hiz_tile`` equals the tile GDS, 1,520 tap cells
   * - flat timing, func and iso
     - FAIL: setup -58.8 ps at SS in func (353 endpoints, TNS -4,875.7 ps)
       and -51.2 ps in iso (343 endpoints, TNS -4,546.4 ps), worst
       ``u_tile3``'s ``u_queue/link_credit`` into the steering's
       ``credit_free[3]``; hold -18.2 ps at FF (399 endpoints, TNS
       -2,063.8 ps; worst ``u_north_config.cfg[67]`` into
       ``u_tile0/cfg_q[67]``)
   * - flat timing, shift
     - FAIL at FF: hold -18.2 ps (408 endpoints); setup at SS passes
       (+605.0 ps)

Against own-checks-10 (top-route-17): flat setup goes from -75.1 to -58.8
ps; the slot register behind ``quad1_data[156]`` is no longer the worst.
Flat hold stays at -18.2 ps into the tiles' input registers, which the
tiles' Liberty views do not show at the top. The bad inputs of the own
checks were not run again: no check script changed.
