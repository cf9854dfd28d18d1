# ============================================================================
# eco.tcl  --  hiz_top repair round on the routed database
# ============================================================================
# The stages after the trees repair nothing: repair on global-route
# parasitics routes each new buffer at once in a congested maze, and one
# such session ran past 22 minutes. This round works on the routed top
# instead, once for each mode that SDC_FILE gives: it extracts the routed
# wires, moves late clock subtrees onto earlier nets (flow/top/graft.tcl),
# repairs setup, slew, capacitance and fanout, then hold at both corners,
# legalizes the new and resized cells alone, and then either takes the
# wires off the nets it changed and leaves routing to a later round, or
# takes the wires off every signal net and routes the whole top again in
# detail from the guides, and extracts again for its report.
#
# ECO_NAME           prefix of the stage's reports
# ECO_GRAFT          tolerance, target, radius, residual, buffer and its
#                    delay for graft_late_subtrees (ps, ps, um, ps, cell,
#                    ps), empty for none
# ECO_GRAFT_PASSES   most graft passes, each on the arrivals the last left
# ECO_SETUP_MARGIN   setup margin in ps for a setup repair, empty for none
# ECO_FREE_PORTS     port=value pairs held by case analysis, set free for
#                    the electrical repair alone
# ECO_HOLD_MARGIN    hold margin in ps
# ECO_HOLD_SETUP_MARGIN  setup slack in ps that a hold repair's delay cell
#                    leaves on its path
# ECO_CLOCK_SLEW     register clock pin slew target in ps at the slow
#                    corner, 0 for none
# ECO_DETAIL_ROUTE   1 to route in detail; 0 leaves the detailed route to a
#                    later round, which routes every net again in any case
# ECO_SHIFT_BUDGETS  1 in scan shift, to give the functional inputs their
#                    functional budgets for the repair

source flow/common/timing.tcl
source flow/top/sdc_read.tcl
source flow/common/reports.tcl
source flow/top/eco_parasitics.tcl
source flow/top/clamps.tcl
source flow/top/balance.tcl
source flow/top/graft.tcl
source flow/top/hold_fanin.tcl
source flow/top/shift_budgets.tcl

read_db $::env(INPUT_ODB)
read_both_corners
read_liberty -corner slow $::env(TILE_SLOW_LIB)
read_liberty -corner fast $::env(TILE_FAST_LIB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_layer_parasitics

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)
set name    $::env(ECO_NAME)
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG*}

# The same layers and adjustments as the global route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3    0.2
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0

# The nets from the tile pins to the clamps are never buffered, and the
# clamps keep their masters
hold_tile_outputs

# ----------------------------------------------------------------------------
# Timing of the routed wires
# ----------------------------------------------------------------------------
# Extracted in a session with two corners, the parasitics reached the fast
# corner alone (the slow corner's clock network read 404 ps where sign-off
# reads 709 ps), so the SPEF is read into each.
proc extract_routed {spef} {
  extract_to_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Nets without wires get the estimate of their placement
# (flow/top/eco_parasitics.tcl), and the estimate made here sets the source
# from which repair estimates the nets it makes or changes. The grafts move
# registers between nets in the database, and with the estimate's source
# set the timer stopped at the first graft that moved registers without a
# buffer (EST-0104 inconsistent parasitics state, the functional round of
# top-route-17's first attempt), and again at the clock leaves' upsizing
# that followed the grafts (top-eco-probe-10). A round that grafts
# therefore sets the estimate once the grafts and the upsizing are done.
set estimate [expr {[llength $::env(ECO_GRAFT)] == 0}]
define_process_corner -ext_model_index 0 X
if {$estimate} {
  estimate_parasitics -placement
}
extract_routed $reports/${name}_before.spef

# Port budgets on these parasitics (flow/top/sdc_read.tcl)
read_sdc_on_parasitics $::env(SDC_FILE) {
  read_spef -corner slow $reports/${name}_before.spef
  read_spef -corner fast $reports/${name}_before.spef
}
if {$estimate} {
  estimate_unrouted
}
# In shift, delay on a functional input fits its functional budget
# (flow/top/shift_budgets.tcl)
if {$::env(ECO_SHIFT_BUDGETS)} {
  functional_budgets_in_shift
}
report_corners $reports/${name}_before {slow fast}
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_before_electrical.rpt
puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [worst_slack_at max slow] [worst_slack_at min slow] [worst_slack_at min fast]]

# ----------------------------------------------------------------------------
# Cells and nets before repair
# ----------------------------------------------------------------------------
# Every placed cell is locked, so legalization moves only new cells. Each
# cell's master is kept, so that resized cells are set free for it.
set locked [dict create]
set cells  [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] 1
  }
}

# Each net's pins, so that a round without detailed route can take the
# wires off the nets whose pins it changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Cells this stage locked go back to PLACED (repair may have removed some)
proc unlock_cells {locked} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $locked [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# New nets are estimated by the incremental global route
global_route -start_incremental -allow_congestion

# Late clock subtrees onto earlier nets, before any repair reads the clock
if {[llength $::env(ECO_GRAFT)]} {
  # insert_buffer in a fresh session dies in the detailed placer's macro
  # test (SIGFPE in dpl::Opendp::pointOffMacro, top-grt-probe-4) unless the
  # placer has run once; every cell is locked, so nothing moves
  detailed_placement
  # A graft moves a whole subtree by its mean lateness, and a subtree whose
  # registers spread wide keeps its latest ones late: on top-route-17 the
  # power controller's isolate register stayed 55.08 ps after the port
  # registers' mean at SS (top-signoff-12) under a subtree of 110 registers
  # grafted from +41.3 to +125.9 ps. Each pass reads the arrivals that the
  # last one left and grafts the late subtrees below it, up to
  # ECO_GRAFT_PASSES passes or until one grafts none.
  set grafts 0
  for {set pass 0} {$pass < $::env(ECO_GRAFT_PASSES)} {incr pass} {
    set count [graft_late_subtrees core_clk {*}$::env(ECO_GRAFT)]
    puts "eco: graft pass $pass, $count clock subtrees grafted"
    incr grafts $count
    if {!$count} break
  }
  puts "eco: $grafts clock subtrees grafted"
  puts [format "eco: after the grafts, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    [worst_slack_at max slow] [worst_slack_at min slow] [worst_slack_at min fast]]
}

# Clock leaves whose register pins are over the slew target get a stronger
# driver. The tree builder sized its leaf buffers on estimated wires, and
# some long leaves read up to 95 ps at TT after extraction, against
# sign-off's 60 ps. Trunk nets are left as they are: a stronger trunk
# buffer moves the latency of a whole branch.
set clock_slew $::env(ECO_CLOCK_SLEW)
if {$clock_slew > 0} {
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![get_property $pin is_register_clock]} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= $clock_slew} continue
    # The drive grows with the slew's excess, up to the largest buffer
    regexp {x(\d+)} [$master getName] -> drive
    set bigger ""
    foreach size {12f 16f 24} {
      set candidate [regsub {x\d+[a-z]*_} [$master getName] "x${size}_"]
      if {[string trimright $size f] <= $drive || [[ord::get_db] findMaster $candidate] eq "NULL"} continue
      set bigger $candidate
      if {[string trimright $size f] >= $drive * $worst / $clock_slew} break
    }
    if {$bigger eq ""} {
      puts [format "eco: clock net %s at %.1f ps has no larger driver than %s" [$net getName] $worst [$master getName]]
      continue
    }
    puts [format "eco: clock net %s at %.1f ps, %s to %s" [$net getName] $worst [$master getName] $bigger]
    replace_cell [[$driver getInst] getName] $bigger
    incr upsized
  }
  puts "eco: $upsized clock drivers upsized"
}

# A round that grafts estimates its nets from here on: the estimate's
# source, the routed wires again (read_spef clears the estimates), and the
# estimate of every net without wires and of every net whose pins the
# grafts changed, whose extracted wires reach the pins it had
if {!$estimate} {
  estimate_parasitics -placement
  read_spef -corner slow $reports/${name}_before.spef
  read_spef -corner fast $reports/${name}_before.spef
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL" && [dict exists $pins_before [$net getName]] &&
        [dict get $pins_before [$net getName]] eq [net_pins $net]} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    lappend changed $net
  }
  puts "eco: [estimate_nets $changed] changed or unrouted nets estimated from their placement"
  puts [format "eco: on the estimates, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    [worst_slack_at max slow] [worst_slack_at min slow] [worst_slack_at min fast]]
}

# Ports under case analysis hold their nets constant, so repair would pass
# them by, as it did in every stage before (top-signoff-1: scan_mode alone
# carried 42 of the 236 pins over the slew limit). They are set free for the
# electrical repair alone. The margins cover the new nets, which repair
# sees without wires.
set free_ports {}
foreach pair $::env(ECO_FREE_PORTS) {
  lassign [split $pair =] port value
  lappend free_ports $port $value
  unset_case_analysis [get_ports $port]
}
# The clamps are dont_touch, so that they keep their masters, and OpenROAD
# then refuses a buffer ahead of their pins: the functional round of
# top-route-17 stopped on a clamp enable net (BUFx2, 17 loads over 100 um,
# 259.6 ps of slew, within the margin) with RSZ-3006, as the global route
# stage once did (flow/top/global_route.tcl). The clamps are released for
# this repair alone, held again after it, and keep their masters.
set clamp_masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {(^|[./])u_clamp$} [$inst getName]]} {
    dict set clamp_masters [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 0
  }
}
if {![dict size $clamp_masters]} {
  error "eco: no dont_touch clamps found"
}
# The whole top's new route moves every wire: with 10% of margin two pins
# read 0.3201 and 0.3200 ns against 0.32 ns after it (top-signoff-10)
repair_design -slew_margin 20 -cap_margin 10
foreach {port value} $free_ports {
  set_case_analysis $value [get_ports $port]
}
set resized 0
dict for {clamp master} $clamp_masters {
  set inst [$block findInst $clamp]
  if {$inst eq "NULL"} {
    error "eco: clamp $clamp removed by repair_design"
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr resized
  }
  $inst setDoNotTouch 1
}
puts "eco: [dict size $clamp_masters] clamps held again, $resized given back their masters"

if {[llength $::env(ECO_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  puts [format "eco: after setup repair, setup %.1f ps at SS" [worst_slack_at max slow]]
}

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
# A delay cell goes in only where the path's setup at SS keeps
# ECO_HOLD_SETUP_MARGIN ps beyond the cell's delay. Without the margin the
# functional round of top-route-17 put an HB4 cell (121.3 ps at SS once
# routed) on quad1_data[156]'s trunk, whose slot register then missed
# setup by 12.27 ps (top-signoff-12); the round's own estimate, by then
# on pin loads alone, had read setup +5.5 ps after its hold repair.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -max_buffer_percent 5
puts [format "eco: after repair_timing -hold, setup %.1f ps at SS, hold %.1f ps at FF" \
  [worst_slack_at max slow] [worst_slack_at min fast]]
# What repair leaves, on the short path's own branch (flow/top/hold_fanin.tcl)
# The cells' names start with a letter: named after the round alone
# (5_3_1_eco_func_hold_branch_*), they were no Verilog identifiers
# (top-route-15, top-signoff-10)
mend_hold_fanin fast $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_MARGIN) $::hold_fanin_cells 3 eco_hold_branch_${name} {}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
puts [format "eco: after hold repair, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [worst_slack_at max slow] [worst_slack_at min slow] [worst_slack_at min fast]]

# Locked again, except the resized cells, for the legalization; new cells
# are placed and free
unlock_cells $locked
foreach inst [$block getInsts] {
  set cell [$inst getName]
  if {[dict exists $locked $cell] && [lindex [dict get $cells $cell] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
unlock_cells $locked
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# The detailed router of this OpenROAD routes every net from its guide and
# takes the wires already in the database as obstacles: on top-route-8 a
# round that took the wires off the changed nets alone had 609,788
# violations at 30% of the first pass, and on top-route-12 one with 40 hold
# buffers and no other change 642,303 (top-eco-probe-2); the unchanged
# database has none at 20%. Every signal net therefore loses its wires and
# keeps its guide, which the incremental global route brings up to date for
# the changed nets, and the router then routes the whole top again.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} { incr added }
}
if {!$::env(ECO_DETAIL_ROUTE)} {
  # A wire that no longer reaches every pin of its net would be extracted
  # as it stands; the next round reads such nets unrouted instead, as pin
  # loads alone, until its detailed route
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set moved 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getName]
      if {![dict exists $cells $cell]} { set moved 1; break }
      lassign [dict get $cells $cell] master x y
      set box [[$iterm getInst] getBBox]
      if {$master ne [[[$iterm getInst] getMaster] getName] || $x != [$box xMin] || $y != [$box yMin]} {
        set moved 1
        break
      }
    }
    if {$moved || ![dict exists $pins_before [$net getName]] ||
        [dict get $pins_before [$net getName]] ne [net_pins $net]} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  global_connect
  global_route -end_incremental -allow_congestion
  puts "eco: $added cells added, $unrouted changed nets unrouted; detailed route left to the next round"
  write_db $::env(OUTPUT_ODB)
  exit
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: $added cells added, $unrouted nets unrouted for routing again"
global_connect
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Twelve threads, fixed, so runs repeat.
set_thread_count 12
detailed_route \
  -droute_end_iter       $::env(ECO_ROUTE_ITERATIONS) \
  -output_drc            $reports/${name}_drc.rpt \
  -drc_report_iter_step  10 \
  -verbose               1
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations after the last iteration"

# The database first: extraction drops the router's patches (min-area and
# spacing fills), and a database written after it lost all of them
# (top-route-15: sign-off's routing check read 24,220 markers on M2 to M7,
# top-signoff-10)
write_db $::env(OUTPUT_ODB)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_routed $reports/${name}.spef
report_corners $reports/$name {slow fast}
report_cells   $reports/${name}_cells.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_electrical.rpt
puts [format "eco: after, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [worst_slack_at max slow] [worst_slack_at min slow] [worst_slack_at min fast]]

if {$violations > 0} {
  puts "eco: WARNING $violations routing violations remain, listed in $reports/${name}_drc.rpt"
}
