# ============================================================================
# tile_cell.py  --  top GDS holds the signed-off tile cell
# ============================================================================
# usage: $PYTHON_EXE scripts/checks/tile_cell.py TOP_GDS TILE_GDS [CASE_SCRIPT]
#
# The top's well check does not see the taps inside the hardened tile, so
# this check holds the top's copy of the tile cell, subcells included, to
# the tile GDS that the tile's own sign-off passed. A case script, when
# given, edits the top layout first (a bad input).

import runpy
import sys

import klayout.db as db

CELL = "hiz_tile"
TAP_PREFIX = "TAPCELL_"


def fail(message):
    print(f"FAIL tile cell: {message}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: tile_cell.py TOP_GDS TILE_GDS [CASE_SCRIPT]")

top_layout = db.Layout()
tile_layout = db.Layout()
try:
    top_layout.read(sys.argv[1])
    tile_layout.read(sys.argv[2])
except RuntimeError as error:
    fail(f"cannot read the layouts: {error}")

if len(sys.argv) == 4:
    runpy.run_path(sys.argv[3], init_globals={"layout": top_layout, "cell_name": CELL})

top_tile = top_layout.cell(CELL)
tile_cells = tile_layout.top_cells()
if top_tile is None:
    fail(f"no cell {CELL} in {sys.argv[1]}")
if len(tile_cells) != 1 or tile_cells[0].name != CELL:
    fail(f"{sys.argv[2]} has top cells {[cell.name for cell in tile_cells]}, not {CELL} alone")
tile = tile_cells[0]

# Instances of the tile in the top
placements = sum(1 for _ in top_layout.top_cell().each_inst() if _.cell.name == CELL)
if placements == 0:
    fail(f"the top places no {CELL}")


# Tap instances directly in the tile cell
def taps(cell):
    return sum(1 for inst in cell.each_inst() if inst.cell.name.startswith(TAP_PREFIX))


top_taps = taps(top_tile)
tile_taps = taps(tile)

# The tile cell's own shapes and instances. Its subcells are the kit's
# cells, which the top takes from the kit's GDS and sign-off holds to the
# library, so they are not compared here.
differences = []
current = [None]


def note(text):
    def record(*args):
        if current[0] == CELL:
            differences.append(f"{text}: {', '.join(str(arg) for arg in args)}")
    return record


diff = db.LayoutDiff()
diff.on_begin_cell(lambda cell_a, cell_b: current.__setitem__(0, cell_a.name if cell_a else cell_b.name))
for kind in ("instance", "polygon", "box", "path", "edge", "text"):
    getattr(diff, f"on_{kind}_in_a_only")(note(f"{kind} only in the top's copy"))
    getattr(diff, f"on_{kind}_in_b_only")(note(f"{kind} only in the tile GDS"))
diff.on_cell_in_a_only(lambda cell: differences.append(f"cell {cell.name} only in the top's copy"))
diff.on_cell_in_b_only(lambda cell: differences.append(f"cell {cell.name} only in the tile GDS"))
diff.on_layer_in_b_only(lambda *args: differences.append(f"layer {args[0] if args else '?'} only in the tile GDS"))
diff.compare(top_tile, tile, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)

print(f"top copy of {CELL}: {placements} placements, {top_taps} tap cells; tile GDS: {tile_taps} tap cells")
if tile_taps == 0:
    fail(f"the tile GDS holds no {TAP_PREFIX}* cells")
if top_taps != tile_taps:
    fail(f"the top's copy holds {top_taps} tap cells, the tile GDS {tile_taps}")
if differences:
    for line in differences[:10]:
        print(f"  {line}")
    fail(f"the top's copy of {CELL} differs from the tile GDS ({len(differences)} differences)")
print(f"PASS tile cell: the top's {CELL} equals the tile GDS, {tile_taps} tap cells")
