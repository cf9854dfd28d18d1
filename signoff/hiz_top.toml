# ============================================================================
# hiz_top.toml  --  sign-off configuration of the top level
# ============================================================================

include  = ["signoff/hiz_top.limits.toml", "flow/top/hiz_top_bumps.toml"]
design   = "designs/hiz_top.json"
patience = 4

[files]
synth = "build/hiz_top/1_synth.v"
odb   = "build/hiz_top/6_final.odb"
gds   = "build/hiz_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/hiz_top_func.sdc"]

[[mode]]
name = "iso"
sdc  = ["constraints/hiz_top_iso.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hiz_top_shift.sdc"]

# Hardened tile, the routed tile's views and its full sign-off run. The
# early run before the tile is routed names the abstract of the placed tile
# by -D for each view.
[vars]
tile_lef     = "build/hiz_tile/hiz_tile.lef"
tile_slow    = "build/hiz_tile/hiz_tile_slow.lib"
tile_fast    = "build/hiz_tile/hiz_tile_fast.lib"
tile_typical = "build/hiz_tile/hiz_tile_typical.lib"

[[macro]]
name   = "hiz_tile"
lef    = "$tile_lef"
gds    = "build/hiz_tile/6_final.gds"
lib    = { slow = "$tile_slow", fast = "$tile_fast", typical = "$tile_typical" }
report = "build/signoff/hiz_tile_full/report.json"

# Scan, added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched into the placed top after synthesis, and the tiles' chains are passed through it"

# Scan data in the functional modes, held still by the tester
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "iso"]
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.364]

# Every other pin in shift, on the shift clock. The tester changes inputs
# no earlier than 1 ns after the clock's rising edge.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [1.0, 4.0]
output_ns = [0.0, 4.0]

# Project faults
[[fault]]
patch = "tests/faults/isolate_without_drain.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/vis_data_kept_in_reset.patch"
fails = "bench:run/test=core_reset"
