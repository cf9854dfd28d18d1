# ============================================================================
# global_route.tcl  --  hiz_top global route and repair on its parasitics
# ============================================================================

source flow/common/timing.tcl
source flow/top/sdc_read.tcl
source flow/common/reports.tcl
source flow/top/trees.tcl
source flow/top/hold_mend.tcl
source flow/top/balance.tcl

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
# congestion iterations. The router leaves the gcell rows along each tile's
# link edge without vertical capacity (below), so every net into a band
# counts there; the route is therefore allowed to finish with congestion
# after five iterations (with thirty, one run spent over 20 minutes in them
# without a report), and the detailed route judges it.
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

# The global router halves a layer's capacity over a macro's obstruction
# on the layer below wherever the layer's default via is wider than 0.8 of
# its pitch, to leave room for such vias. Over the tiles that halved M6 in
# the result bands (M5 is blocked below) and M7 over the rest, where no net
# can drop a via. The default vias are named for the router alone, with
# VIA67 and VIA78 left out so that M6 and M7 keep their tracks. On the
# trees' database of top-route-6 the overflow on M2 to M6 fell from 3,084
# to 176 (5 congestion iterations each); M7 kept its count in the gcell rows
# along each tile's link edge, where the router gives no vertical capacity
# although no shape lies on M7 there. The names are removed before the
# database is written.
pin_access

set default_vias {}
foreach via [[ord::get_db_tech] getVias] {
  if {[$via getName] in {VIA67 VIA78}} continue
  if {[odb::dbStringProperty_find $via OR_DEFAULT] ne "NULL"} {
    error "global_route: [$via getName] already carries OR_DEFAULT"
  }
  lappend default_vias [odb::dbStringProperty_create $via OR_DEFAULT 1]
}

global_route \
  -congestion_iterations   5 \
  -congestion_report_file  $reports/5_1_grt_congestion.rpt \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing

# Port budgets on these parasitics (flow/top/sdc_read.tcl)
read_sdc_on_parasitics $::env(SDC_FILE) {estimate_parasitics -global_routing}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The routed clock wires move the trees and the routed nets outgrow their
# placement estimate (top-route-7 at this point: setup -217.5 ps at SS, hold
# -11.4 ps at FF). New and resized cells are routed again incrementally.
# Earlier, with the spine overflowing, each new buffer's route was a maze
# search and repair did not end in 25 minutes. Hold comes last: a setup
# pass after it removed 17 buffers, among them hold buffers on the quad
# inputs, which then missed hold by 33.6 ps at FF.
report_corners $reports/5_1_grt_before {slow fast}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG*}

global_route -start_incremental -allow_congestion

# Port registers more than 25 ps early on these parasitics get trim
# buffers at their clock pins (flow/top/balance.tcl). Routed, the clock
# wires of top-route-13 moved the result stations' leaves 42 ps later than
# the tree stage's estimate; against global route's estimate, the registers
# moved by 13.6 ps (standard deviation, top-grt-probe-2) instead of 21.3.
# Late registers stay: a move up the tree edits the database directly,
# which the incremental estimate does not follow (EST-0104, as did the
# leaf split of the tree stage, tried here first). The repair below
# estimates the new nets itself. insert_buffer places its buffer through
# the detailed placer, whose grid a session sets up in its first
# detailed_placement: without one, the first trim buffer stopped the
# session with a floating-point exception in dpl::Opendp::pointOffMacro
# (top-grt-probe-4).
detailed_placement
trim_port_registers core_clk BUFx4_ASAP7_75t_L 22.0 25.0 grt_port_trim 0 {}

# The clamps are dont_touch, so that they keep their masters, and OpenROAD
# then refuses a buffer ahead of their pins. On global-route parasitics a
# clamp enable net missed its slew or capacitance limit, and repair_design
# stopped on it (RSZ-3006, first attempt of top-route-8). The tile output
# nets stay dont_touch themselves; the clamps are released for this repair
# alone, held again after it, and must keep their masters.
set clamp_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [regexp {(^|[./])u_clamp$} [$inst getName]]} {
    dict set clamp_masters [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 0
  }
}
if {![dict size $clamp_masters]} {
  error "global_route: no dont_touch clamps found"
}
# The scan ports are set free as in the clock tree stage. Routed wires
# outgrow this estimate, so slew and capacitance keep a margin (top-route-8:
# 330 slew pins over the limit after routing). Nets longer than 200 um get
# repeaters whatever their estimate: on top-route-12 the inverted core_rst_n
# ran 388 um unbuffered from the west pin to a gate beside the south result
# buffer, and read 0.54 ns of slew routed against the 0.32 ns limit (the
# worst setup path of top-signoff-6 ends there); 181 signal nets of that
# database span more than 200 um. With that, top-signoff-8 still read 46
# pins over the slew limit at the slow corner (up to 0.393 ns), on nets of
# 150 to 176 um behind BUFx3 and BUFx5 placement buffers, so long nets now
# get repeaters from 150 um and slew keeps a margin of 30%.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 150
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set resized 0
dict for {name master} $clamp_masters {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "global_route: clamp $name removed by repair_design"
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr resized
  }
  $inst setDoNotTouch 1
}
puts "global_route: [dict size $clamp_masters] clamps held again, $resized given back their masters"
repair_timing -setup -repair_tns 100 -setup_margin 10 -skip_pin_swap -skip_gate_cloning
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
# Endpoints that repair leaves (RSZ-0064) get delay cells at their own pins
# (flow/top/hold_mend.tcl), with 30 ps of setup kept
mend_hold fast 8.0 30.0 $::hold_mend_cells 15.0 4 grt_hold_mend {estimate_parasitics -global_routing}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_1_grt_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
read_sdc_on_parasitics $::env(SDC_FILE) {estimate_parasitics -global_routing}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_corners $reports/5_1_grt {slow fast}
report_trees   $reports/5_1_grt_trees.rpt {slow fast}
report_cells   $reports/5_1_grt_cells.rpt
report_design_area

foreach property $default_vias {
  odb::dbProperty_destroy $property
}
write_db $::env(OUTPUT_ODB)
