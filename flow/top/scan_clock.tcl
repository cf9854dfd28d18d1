# ============================================================================
# scan_clock.tcl  --  repeaters on the scan clock's wires to the clock muxes
# ============================================================================

# The scan clock enters at the die's north-west corner, passes its gate there
# and runs to both clock muxes: 170 um to the ring mux in the west strip and
# 370 um to the core mux in the middle of the spine. The functional
# constraints hold it at 0, so neither the tree builder nor electrical
# repair buffers it, and in shift the core mux took 360 to 400 ps on its
# input slew, whose early-late spread cost about 3,000 ports and chain
# links their hold. Each load gets its own chain of repeaters along the
# west strip and then the spine, one every STEP um, placed from the load
# back to the driver. Pin locations come from iterm_xy in
# flow/top/tile_clock.tcl, which is sourced first.

# Points every STEP um along the path from (x0 y0) down or up to y1 and then
# across to x1, nearest the far end first, the ends themselves left out
proc path_points {x0 y0 x1 y1 step} {
  set vertical   [expr {abs($y1 - $y0)}]
  set horizontal [expr {abs($x1 - $x0)}]
  set length     [expr {$vertical + $horizontal}]
  set count      [expr {int(floor($length / $step))}]
  set points {}
  for {set index $count} {$index >= 1} {incr index -1} {
    set distance [expr {$length * $index / ($count + 1.0)}]
    if {$distance <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $distance}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $vertical)}]
      set y $y1
    }
    lappend points [list $x $y]
  }
  return $points
}

proc buffer_scan_clock {port master step} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_clock: no port $port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "scan_clock: $port has [llength $loads] loads, expected its clock gate alone"
  }
  set gate [[lindex $loads 0] getInst]
  set net NULL
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL"} {
    error "scan_clock: the gate [$gate getName] on $port drives nothing"
  }
  set driver NULL
  set targets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend targets $iterm
    }
  }
  lassign [iterm_xy $driver] x0 y0

  set inserted 0
  foreach target $targets {
    set pin "[[$target getInst] getName]/[[$target getMTerm] getName]"
    lassign [iterm_xy $target] x1 y1
    set load $pin
    foreach point [path_points $x0 $y0 $x1 $y1 $step] {
      set buffer [get_full_name [insert_buffer -buffer_cell $master -load_pins [get_pins $load] \
        -location $point -buffer_name scan_clock_repeater -net_name scan_clock_wire]]
      set load $buffer/A
      incr inserted
    }
    puts [format "scan_clock: %s, %.0f um from the gate, %d repeaters" $pin \
      [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [llength [path_points $x0 $y0 $x1 $y1 $step]]]
  }
  estimate_parasitics -placement
  return $inserted
}
