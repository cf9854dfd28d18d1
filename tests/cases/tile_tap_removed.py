# ============================================================================
# tile_tap_removed.py  --  one tap cell taken out of the top's tile
# ============================================================================

cell = layout.cell(cell_name)
for inst in cell.each_inst():
    if inst.cell.name.startswith("TAPCELL_"):
        inst.delete()
        break
