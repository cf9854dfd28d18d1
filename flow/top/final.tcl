# ============================================================================
# final.tcl  --  hiz_top fill, final database, netlist and parasitics
# ============================================================================

source flow/common/reports.tcl
source flow/top/clamps.tcl

read_db $::env(INPUT_ODB)

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every row is filled, so each n-well reaches a tap. Decap cells are left out
# because added after routing they can break spacing to the wires. A filler
# must match its neighbours' threshold implant, so each flavour has its own
# (with the RVT fillers alone, DPL-0050 stops the fill at the first LVT
# neighbour).
set utilization [core_utilization]
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# Every supply pin on its rail, the tiles' VDD on the switched one
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "final: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
  if {[[$inst getMaster] isBlock] && [[[$inst findITerm VDD] getNet] getName] ne "VDD_TILE"} {
    error "final: [$inst getName] VDD is not on VDD_TILE"
  }
}
# The block has no supply pins of its own (its feed points are the bumps,
# which sign-off reads from flow/top/hiz_top_bumps.toml), so the grid is
# checked for pieces without requiring terminals, each rail on its own.
foreach net {VDD VSS VDD_TILE} {
  check_power_grid -net $net -dont_require_terminals
}

# Every tile output still reaches its clamp alone
check_tile_outputs

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# A net may not share its name with an instance in the netlist written
# below, or Yosys cannot read it. insert_buffer numbers a buffer and its new
# net from the names it is given, so the tree scripts give them distinct
# names (in top-route-5 the scan clock's repeaters and the tile branch's
# buffers shared theirs with their nets, 14 in all).
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { lappend clashes [$net getName] }
}
if {[llength $clashes]} {
  error "final: [llength $clashes] nets share their names with instances: [lrange $clashes 0 9]"
}

# A name that starts with a digit is no Verilog identifier, and Yosys stops
# on it. The repair rounds named their branch delay cells and nets after the
# round (5_3_1_eco_func_hold_branch_*, top-route-15, which top-signoff-10's
# netlist read rejected); such names take the prefix eco_. The rounds now
# name them with a letter first, so this guard is expected to rename none.
set renamed 0
foreach net [$block getNets] {
  if {[regexp {^[0-9]} [$net getName]]} {
    $net rename eco_[$net getName]
    incr renamed
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^[0-9]} [$inst getName]]} {
    $inst rename eco_[$inst getName]
    incr renamed
  }
}
puts "final: $renamed nets and instances renamed to start with a letter"

# Database and DEF first, since extraction drops the router's patches
write_db      $::env(OUTPUT_ODB)
write_def     $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_VERILOG)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops any drop analysis
# of the grid (PSM-0021), so they take the extraction rules' values. No
# signal runs there, so timing does not change.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $reports/6_final_summary.rpt w]
puts $summary [format "%-24s %10.1f %%" utilization [expr {100 * $utilization}]]
close $summary
report_cells $reports/6_final_cells.rpt
puts [exec cat $reports/6_final_summary.rpt]
