# ============================================================================
# pin_cells.tcl  --  clamps and clock muxes fixed beside their pins
# ============================================================================

# Each cell of the list {x y instance} (database units) takes the free run of
# sites nearest its point, in the rows within 4 um of it, and is fixed there.
# Cells go west to east, so neighbours along an edge stay in pin order.
proc place_beside {points} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Site map of every row, with the cells already placed in it
  set rows {}
  foreach row [$block getRows] {
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set count [expr {[$box dx] / $site}]
    lappend rows [list $row [$box xMin] [$box yMin] [$box yMax] $site [lrepeat $count 0]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] row x0 y0 y1 site map
      if {[$box yMin] >= $y1 || [$box yMax] <= $y0} continue
      set first [expr {max(0, ([$box xMin] - $x0) / $site)}]
      set last  [expr {min([llength $map], ([$box xMax] - $x0 + $site - 1) / $site) - 1}]
      for {set bit $first} {$bit <= $last} {incr bit} { lset map $bit 1 }
      lset rows $index 5 $map
    }
  }

  set moved 0.0
  foreach point [lsort -integer -index 0 $points] {
    lassign $point x y inst
    set width [[$inst getMaster] getWidth]
    set best  {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] row x0 y0 y1 site map
      set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
      if {$dy > 4 * $dbu} continue
      set need  [expr {($width + $site - 1) / $site}]
      set start [expr {($x - $width / 2 - $x0) / $site}]

      # Nearest free run of sites, searched outwards from the point
      for {set step 0} {$step < 400} {incr step} {
        foreach bit [list [expr {$start + $step}] [expr {$start - $step}]] {
          if {$bit < 0 || $bit + $need > [llength $map]} continue
          if {[lsearch -exact [lrange $map $bit [expr {$bit + $need - 1}]] 1] >= 0} continue
          set cost [expr {$dy + abs($x0 + $bit * $site + $width / 2 - $x)}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $bit $need] }
          break
        }
        if {$best ne "" && [lindex $best 0] <= $dy + $step * $site} break
      }
    }
    if {$best eq ""} {
      error "pin_cells: no free site within 4 um of [$inst getName]"
    }

    lassign $best cost index bit need
    lassign [lindex $rows $index] row x0 y0 y1 site map
    for {set offset 0} {$offset < $need} {incr offset} { lset map [expr {$bit + $offset}] 1 }
    lset rows $index 5 $map
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x0 + $bit * $site}] $y0
    $inst setPlacementStatus FIRM
    set moved [expr {$moved + $cost}]
  }
  return [expr {$moved / $dbu / max(1, [llength $points])}]
}

# Every clamp 1 um straight outside its tile pin, on the pin's side, so the
# unbuffered net from the tile stays short
proc place_clamps {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach net [tile_output_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set pin $iterm } else { set clamp [$iterm getInst] }
    }
    set pin_box  [$pin getBBox]
    set tile_box [[$pin getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$tile_box yMin] < [$tile_box yMax] - [$pin_box yMax]} {
      set y [expr {[$tile_box yMin] - $dbu}]
    } else {
      set y [expr {[$tile_box yMax] + $dbu}]
    }
    lappend points [list $x $y $clamp]
  }
  set distance [place_beside $points]
  puts [format "pin_cells: %d clamps fixed, %.1f um from their tile pins on average" [llength $points] $distance]
}

# The clock muxes and the scan clock gate that feeds them, each beside the
# clock pin that it takes, so the tree roots start at the block edge
proc place_clock_muxes {ports} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set points {}
  foreach name $ports {
    set net   [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      error "pin_cells: clock pin $name has [llength $loads] loads, not its mux alone"
    }
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    lappend points [list $x $y [[lindex $loads 0] getInst]]
  }
  set distance [place_beside $points]
  puts [format "pin_cells: %d clock muxes fixed, %.1f um from their pins on average" [llength $points] $distance]
}

# The cell on each north and south pin (a port buffer, or a scan output's
# gate), beside its pin, so the depth-cache and tile scan paths stay in the
# outer strips
proc place_edge_cells {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]
  set points {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} continue
    set cells [[$bterm getNet] getITerms]
    if {[llength $cells] != 1} continue
    set inst [[lindex $cells 0] getInst]
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    lappend points [list $x $y $inst]
  }
  set distance [place_beside $points]
  puts [format "pin_cells: %d edge cells fixed, %.1f um from their pins on average" [llength $points] $distance]
}

# Placement blockages over the north and south strips, between the core edge
# and the tile rows, returned so they can be removed after placement
proc block_outer_strips {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set south [$core yMax]
  set north [$core yMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set south [expr {min($south, [$box yMin])}]
    set north [expr {max($north, [$box yMax])}]
  }
  set blockages {}
  lappend blockages [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $south]
  lappend blockages [odb::dbBlockage_create $block [$core xMin] $north [$core xMax] [$core yMax]]
  return $blockages
}

# Cells fixed beside their pins that repair may resize go back to PLACED, so
# legalization can move a grown cell off its neighbour. Clamps (dont_touch),
# the clock muxes and the tiles stay fixed.
proc release_pin_cells {} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [$inst isDoNotTouch]} continue
    if {[[$inst getMaster] isBlock]} continue
    if {[string match *clock_mux* [$inst getName]]} continue
    $inst setPlacementStatus PLACED
    incr released
  }
  puts "pin_cells: $released cells beside pins released for legalization"
}
