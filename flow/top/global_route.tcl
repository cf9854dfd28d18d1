# ============================================================================
# global_route.tcl  --  hiz_top global route and repair on its parasitics
# ============================================================================

source flow/common/timing.tcl
source flow/common/reports.tcl
source flow/top/trees.tcl

read_db $::env(INPUT_ODB)
read_both_corners
read_liberty -corner slow $::env(TILE_SLOW_LIB)
read_liberty -corner fast $::env(TILE_FAST_LIB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_layer_parasitics

set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals stop at M7, since M8 and M9 carry the two rails and ground. M1
# serves pin access only. The tiles' M6 bands are free in their LEF, so the
# result buses and configuration cross them there.
#
# Horizontal room is short along the spine, where the link, result and
# configuration buses of eight tiles run side by side, and over the tiles,
# where M6 in the reserved band is the only horizontal layer. With a flat
# adjustment of 0.25 the placed top overflowed 34,000 times, 20,000 of them
# on M6 in the bands; with M6 and M7 taken in full (their 64 nm pitch leaves
# the detailed router room) and M4 and M5 at 0.15, 10,600 after three
# congestion iterations. Many of the rest are the gcells that straddle a
# tile edge, which the tile's obstruction leaves without capacity although
# the pins there are reachable; the route is therefore allowed to finish
# with congestion after five iterations (with thirty, one run spent over 20
# minutes in them without a report), and the detailed route judges it.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3    0.2
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0

# The tree builder gives the trees' upper nets a non-default rule (double
# spacing). With those rules on 336 nets, the route of the top after its
# trees restarted its congestion iterations over and over (more than 20
# minutes without a report); without them, three iterations took two
# minutes and left an overflow of 9,013. The clock nets keep the default
# rule, to which sign-off holds them in any case.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global_route: $ndr_nets nets back on the default rule"

pin_access
global_route \
  -congestion_iterations   5 \
  -congestion_report_file  $reports/5_1_grt_congestion.rpt \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# No repair at this stage
# ----------------------------------------------------------------------------
# Repair on global-route parasitics routes each new buffer again at once,
# and in this congestion each such route is a maze search: one session was
# still in repair_design after 22 minutes (its stack in the global router's
# maze route under RepairDesign::makeRepeater), and an earlier one in setup
# repair after 25. The trees' stage repaired slew, capacitance, setup and
# hold on placement parasitics; what the routed parasitics leave is read at
# sign-off and stands in its pending list.

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_corners $reports/5_1_grt {slow fast}
report_trees   $reports/5_1_grt_trees.rpt {slow fast}
report_cells   $reports/5_1_grt_cells.rpt
report_design_area

write_db $::env(OUTPUT_ODB)
