# ============================================================================
# recover_slacks.tcl  --  delay cell slacks of one mode at one corner
# ============================================================================
# One session of the delay cell recovery (flow/top/recover.tcl): one mode's
# constraints at one corner, the routed wires from INPUT_SPEF and the
# placement estimate of every net without wires. One corner a session, so
# that each pin property holds that corner's figure alone.
#
# For every delay cell (HB*) it writes one line: name, master, the hold
# slack at its output for a rising and a falling output, its own delay on
# the earliest arrivals for each, the setup slack at its output, and its
# delay on the latest arrivals (ps, "inf" where no check reaches the pin):
#
#   cell NAME MASTER HOLD_R HOLD_F DELAY_MIN_R DELAY_MIN_F SETUP DELAY_MAX_R DELAY_MAX_F
#
# Where SETUP_KEEP is given, every delay cell whose setup slack is under it
# also gets the delay cells of its worst setup path:
#
#   path NAME SLACK ENDPOINT CELL...
#
# MODE, CORNER (SS or FF), SDC_FILE, INPUT_ODB, INPUT_SPEF, TILE_LIB,
# OUTPUT, SETUP_KEEP (ps, or empty)

source flow/common/timing.tcl
source flow/top/sdc_read.tcl
source flow/top/eco_parasitics.tcl

read_db $::env(INPUT_ODB)
read_corner_liberty $::env(CORNER)
read_liberty $::env(TILE_LIB)
set ::clock_tree_built 1
set_layer_parasitics

# The estimate's source first, then the routed wires, then the constraints
# on them (flow/top/sdc_read.tcl; the isolated mode's constraints are read
# once only), then the estimate of every net without wires
estimate_parasitics -placement
read_spef $::env(INPUT_SPEF)
read_sdc_on_parasitics $::env(SDC_FILE) {
  read_spef $::env(INPUT_SPEF)
}
estimate_unrouted

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return inf
  }
  return [format %.2f $value]
}

# Difference of two arrivals, or inf where either is missing
proc delay_of {from to} {
  if {![string is double -strict $from] || ![string is double -strict $to] ||
      abs($from) > 1e6 || abs($to) > 1e6} {
    return inf
  }
  return [format %.2f [expr {$to - $from}]]
}

set out   [open $::env(OUTPUT).tmp w]
set cells 0
set candidates {}
set keep $::env(SETUP_KEEP)
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match HB* $master]} continue
  set name [$inst getName]
  set a [get_pins $name/A]
  set y [get_pins $name/Y]
  set setup [get_property $y slack_max]
  puts $out [join [list cell $name $master \
    [figure [get_property $y slack_min_rise]] [figure [get_property $y slack_min_fall]] \
    [delay_of [get_property $a arrival_min_rise] [get_property $y arrival_min_rise]] \
    [delay_of [get_property $a arrival_min_fall] [get_property $y arrival_min_fall]] \
    [figure $setup] \
    [delay_of [get_property $a arrival_max_rise] [get_property $y arrival_max_rise]] \
    [delay_of [get_property $a arrival_max_fall] [get_property $y arrival_max_fall]]]]
  incr cells
  if {$keep ne "" && [figure $setup] ne "inf" && $setup < $keep} {
    lappend candidates $name
  }
}
foreach name $candidates {
  set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay max \
                      -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "recover_slacks: no setup path through $name/Y"
  }
  set on_path {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match HB* [[$inst getMaster] getName]] && [lsearch -exact $on_path [$inst getName]] < 0} {
      lappend on_path [$inst getName]
    }
  }
  puts $out [join [concat [list path $name [figure [get_property $path slack]] \
    [get_full_name [get_property $path endpoint]]] $on_path]]
}
close $out
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "recover_slacks: $::env(MODE) at $::env(CORNER), $cells delay cells, [llength $candidates] under the setup keep"
if {!$cells} {
  error "recover_slacks: no delay cell found"
}
