# ============================================================================
# cts.tcl  --  hiz_top clock trees and repair at both corners
# ============================================================================

source flow/common/timing.tcl
source flow/common/reports.tcl
source flow/top/trees.tcl
source flow/top/balance.tcl
source flow/top/pin_cells.tcl
source flow/top/tile_clock.tcl
source flow/top/scan_clock.tcl
source flow/top/leaf_split.tcl

read_db $::env(INPUT_ODB)
release_pin_cells
read_both_corners
read_liberty -corner slow $::env(TILE_SLOW_LIB)
read_liberty -corner fast $::env(TILE_FAST_LIB)
read_sdc $::env(SDC_FILE)
set_layer_parasitics

# Every flop keeps its master, and clock gates stay the wrapper's
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG*}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Both trees start at their clock mux. The core tree reaches the top's
# registers; the eight tiles' clk pins stay off it while it is built and get
# a branch of their own afterwards (flow/top/tile_clock.tcl). LVT buffers,
# the flops' flavour, and wide ones keep the slew under the kit's 60 ps
# along the 540 um spine. The clock gates are sinks of the builder's upper
# tree, which by default gathers them in clusters up to 250 um across: a
# branch then ran its wire over half the spine and its registers came 94 ps
# later than their neighbours' at the fast corner, against 20 ps at the slow
# one. The gates are clustered as the registers are, and the levels below
# them balanced.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
detach_tile_clocks core_clock

# Synthesis maps each clock mux to an AO21x1, whose drive gave the core
# tree's root a 105 ps slew and 100 ps of delay at the slow corner; the x2
# cell of the same flavour takes its place, and the legalization below
# makes room for it.
foreach net_name {core_clock ring_clock} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^AO21x1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
      set master [[ord::get_db] findMaster AO21x2_ASAP7_75t_$flavour]
      if {$master eq "NULL"} {
        error "cts: no AO21x2_ASAP7_75t_$flavour for the clock mux of $net_name"
      }
      $inst swapMaster $master
      puts "cts: clock mux [$inst getName] of $net_name now AO21x2_ASAP7_75t_$flavour"
    }
  }
}

clock_tree_synthesis \
  -root_buf                     BUFx12_ASAP7_75t_L \
  -buf_list                     $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         20 \
  -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load \
  -macro_clustering_size         20 \
  -macro_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets

# Port budgets count from the built trees' mean arrival, so the constraints
# are read again once the trees are there
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement

# Repeaters on the scan clock's wires to both muxes (flow/top/scan_clock.tcl)
buffer_scan_clock scan_clk BUFx8_ASAP7_75t_L 60.0

# Leaves wider than 45 um (width plus height) or over 50 ps of slew at the
# slow corner share their registers between copies of their driver
# (flow/top/leaf_split.tcl), ahead of the balance, which then sees their
# latency
split_wide_leaves 45.0 50.0 slow

# The builder's own repair of long clock wires works to 167 um and only on
# the root's wire, and on top-route-13's tree stage the upper nets' far
# ends read 60 to 141 ps of slew at the slow corner (the leaf drivers'
# inputs), where the routed wires then moved the leaves most. The root's
# wire gets repeaters every 80 um, every clock load more than 70 um from
# its driver a repeater of its own group (flow/top/leaf_split.tcl), and
# drivers whose loads still read over 60 ps a larger size; the balance
# below takes up the latency that they change.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 80
estimate_parasitics -placement
repeat_far_clock_loads 70.0 40.0 BUFx12_ASAP7_75t_L
estimate_parasitics -placement
strengthen_clock_drivers 60.0 slow
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# Branches four times, since moving one shifts the mean and a late branch
# moves up one buffer a pass (split clock gates stood 80 ps late after two),
# then single leaves that stand more than a step and a half off, twice. A
# trim buffer (BUFx4, LVT) adds about 22 ps at the slow corner.
balance_tree core_clk core_clock branch BUFx4_ASAP7_75t_L 22.0
balance_tree core_clk core_clock branch BUFx4_ASAP7_75t_L 22.0
balance_tree core_clk core_clock branch BUFx4_ASAP7_75t_L 22.0
balance_tree core_clk core_clock branch BUFx4_ASAP7_75t_L 22.0
balance_tree core_clk core_clock leaf   BUFx4_ASAP7_75t_L 22.0
balance_tree core_clk core_clock leaf   BUFx4_ASAP7_75t_L 22.0

# Subtrees between the gates and the leaves that stand a step off, three
# passes, then the port registers that still stand more than 25 ps early;
# the routed clock wires move a leaf by 12 ps (one standard deviation,
# top-tree-probe-1), which leaves the rest of sign-off's 45.5 ps
balance_subtrees core_clk core_clock BUFx4_ASAP7_75t_L 22.0 22.0 3
trim_port_registers core_clk BUFx4_ASAP7_75t_L 22.0 25.0 cts_port_trim 1 {estimate_parasitics -placement}

# ----------------------------------------------------------------------------
# Tile branch
# ----------------------------------------------------------------------------
# Built once the register tree is balanced, and aligned to its mean
build_tile_branch core_clock BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx4_ASAP7_75t_L 22.0
align_tile_branch core_clk core_clock BUFx4_ASAP7_75t_L 22.0

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------
# The core reset synchronizer's output reaches every core register of the
# top through a buffer tree of its own, and the builder put its flops on a
# late leaf (911 ps against a mean of 772 at the slow corner), which cost the
# reset paths 75 ps. Its two flops move up the tree to the mean. Only stage1
# feeds stage2, so the pair moves together and keeps that path's hold. A
# lead of 100 ps before the mean, tried first, left the synchronizer 262 ps
# ahead of the latest registers at the fast corner after global route, and
# its reset paths 113 ps short of hold.
clock_early core_clk {u_core_reset_sync.*} 0.0

# Moved up, the pair hangs on an upper tree net about 100 um across
# (top-signoff-2: 197 ps of clock slew at stage1 at TT), so one buffer
# beside the pair drives both clock pins.
set sync_pins [get_pins {u_core_reset_sync.stage1*/CLK u_core_reset_sync.stage2*/CLK}]
if {[llength $sync_pins] != 2} {
  error "cts: [llength $sync_pins] clock pins on the core reset synchronizer"
}
set sync_box [[[sta::sta_to_db_pin [lindex $sync_pins 0]] getInst] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sync_pins \
  -location [list [ord::dbu_to_microns [$sync_box xMin]] [ord::dbu_to_microns [$sync_box yMin]]] \
  -buffer_name core_reset_sync_clock -net_name core_reset_sync_clock_net

# ----------------------------------------------------------------------------
# Ring tree latency
# ----------------------------------------------------------------------------
# In scan both trees run on scan_clk, and every path between the ring and
# core registers is timed there. The ring tree is about 500 ps shorter than
# the core tree, which would cost a hold buffer chain on each such path, so
# its root is delayed to the core tree's mean instead. The functional ring
# clock is asynchronous to core_clk, so the added latency changes no other
# check.
set ring_early [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival ring_clk slow]}]
set ring_moves [expr {max(0, round($ring_early / 22.0))}]
set ring_mux   [[[sta::sta_to_db_net [get_nets ring_clock]] getFirstOutput] getInst]
set location   [list [ord::dbu_to_microns [lindex [$ring_mux getLocation] 0]] \
                     [ord::dbu_to_microns [lindex [$ring_mux getLocation] 1]]]
for {set index 0} {$index < $ring_moves} {incr index} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets ring_clock] -location $location \
    -buffer_name ring_clock_delay_$index -net_name ring_clock_delay
}
puts [format "cts: ring tree %.1f ps ahead of the core tree, %d delay buffers at its root" $ring_early $ring_moves]

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

report_trees $reports/4_4_cts_trees_built.rpt {slow fast}

# The constraints are read once more on the finished trees: each port
# budget counts from a reference register chosen at the mean when the SDC
# is read, and the balance, the tile branch and the ring delay above move
# the mean and that register. Read only after the builder, the reference
# stood about 100 ps ahead of the quad input registers, whose hold misses
# (693 endpoints, -45 ps at FF and -87 ps at SS) repair then did not see.
read_sdc $::env(SDC_FILE)

# The scan chains were stitched after placement's electrical repair, so
# their wires (a scan input reached its first flop across the die with a
# 1.7 ns slew) are repaired here, with every other net. The functional
# constraints hold scan_mode and scan_en at 0, and repair passes a constant
# net by (top-signoff-2: 2.88 ns of slew on scan_mode's synthesis buffers;
# top-signoff-4: 0.48 ns at the link stages' clock gate SE pins), so both
# are set free for this repair alone.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Hold keeps a margin over the SDC's uncertainty for the routed parasitics,
# and setup is repaired again after the hold buffers. The kit's delay cells (HB, barred with the other xp cells) are freed for
# hold repair alone.
# Pin swaps and gate clones are left out as in placement and global route:
# on a path through a clamp they connect a pin to the clamp's dont_touch
# net, and OpenROAD stops with ODB-0373 (top-route-9, u_clamp4).
repair_timing -setup -repair_tns 100 -setup_margin 15 -skip_pin_swap -skip_gate_cloning

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 30
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup -repair_tns 100 -setup_margin 10 -skip_pin_swap -skip_gate_cloning

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_corners $reports/4_4_cts {slow fast}
report_trees   $reports/4_4_cts_trees.rpt {slow fast}
report_cells   $reports/4_4_cts_cells.rpt
report_design_area

write_db $::env(OUTPUT_ODB)
