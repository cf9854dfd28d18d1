# ============================================================================
# tile_clock.tcl  --  the tiles' clock branch, built apart from the tree
# ============================================================================

# The tree builder puts the eight tile clock pins on a macro tree of their
# own and delays the whole register tree to the tiles' internal latency
# (their view's clock tree path, about 290 ps at the slow corner). In one
# run its macro tree took 290 ps from the clock mux to the tile pins, and the
# register tree then carried 16 delay buffers (380 ps) at its root, for an
# insertion delay of 850 ps at the slow corner, whose early-late derates
# alone cost every port register about 50 ps of hold at the fast corner.
#
# Here the tile pins stay off the tree while it is built. They then hang on
# a short branch of their own along the spine: one buffer a column beside
# the two facing pins, one buffer a side at the clock mux, and repeaters on
# the long wires. The columns are trimmed to the latest, and the branch or
# the register tree gets delay at its root, whichever is early, so that the
# tiles' registers (pin arrival plus the view's mid internal latency) meet
# the top's mean arrival.

# Tile instances, sorted by index
proc tile_instances {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "hiz_tile" && [regexp {(\d+)$} [$inst getName] -> index]} {
      lappend tiles [list $index $inst]
    }
  }
  if {[llength $tiles] != 8} {
    error "tile_clock: found [llength $tiles] hiz_tile instances, expected 8"
  }
  return [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
}

# The clock mux's output net for a clock, the net that the tree starts on
proc clock_root_net {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "tile_clock: no net $net_name"
  }
  return $net
}

# Tile clock pins leave their net before the tree is built
proc detach_tile_clocks {net_name} {
  set root [clock_root_net $net_name]
  set detached 0
  foreach inst [tile_instances] {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $root} {
      error "tile_clock: [$inst getName]/clk is not on $net_name"
    }
    $iterm disconnect
    incr detached
  }
  puts "tile_clock: $detached tile clock pins detached from $net_name"
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc latest_arrival {pins} {
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $latest
}

# Mid internal latency of the tile view at the slow corner, from its clock
# tree path arcs (the mean of min and max, rise)
proc tile_internal_latency {} {
  set cell [get_lib_cells -quiet */hiz_tile]
  if {![llength $cell]} {
    error "tile_clock: no hiz_tile Liberty cell"
  }
  set file [open $::env(TILE_SLOW_LIB) r]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "tile_clock: no ${kind}_clock_tree_path rise value in $::env(TILE_SLOW_LIB)"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# The branch: column buffers, side buffers at the mux, repeaters, then the
# columns trimmed to the latest within half a trim step
proc build_tile_branch {net_name column_master side_master trim_master step} {
  set root  [clock_root_net $net_name]
  set tiles [tile_instances]
  foreach inst $tiles {
    [$inst findITerm clk] connect $root
  }
  estimate_parasitics -placement

  # Mux location and the spine's middle
  set driver NULL
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} {
    error "tile_clock: $net_name has no driver"
  }
  lassign [iterm_xy $driver] mux_x mux_y

  # Columns: tile N and tile N+4 face each other across the spine
  set columns {}
  for {set column 0} {$column < 4} {incr column} {
    set north [lindex $tiles $column]
    set south [lindex $tiles [expr {$column + 4}]]
    lassign [iterm_xy [$north findITerm clk]] nx ny
    lassign [iterm_xy [$south findITerm clk]] sx sy
    set x [expr {($nx + $sx) / 2.0}]
    set y [expr {($ny + $sy) / 2.0}]
    set pins [list [$north getName]/clk [$south getName]/clk]
    set buffer [get_full_name [insert_buffer -buffer_cell $column_master -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name tile_clock_column_$column -net_name tile_clock_column_${column}_net]]
    lappend columns [list $column $x $y $buffer]
  }

  # One buffer a side, beside the mux
  foreach side {west east} {
    set loads {}
    foreach entry $columns {
      lassign $entry column x y buffer
      if {($side eq "west") == ($x < $mux_x)} { lappend loads $buffer/A }
    }
    if {![llength $loads]} continue
    set x [expr {$side eq "west" ? $mux_x - 2.0 : $mux_x + 2.0}]
    insert_buffer -buffer_cell $side_master -load_pins [get_pins $loads] -location [list $x $mux_y] \
      -buffer_name tile_clock_$side -net_name tile_clock_${side}_net
  }

  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement

  # Columns trimmed to the latest
  set arrivals {}
  foreach entry $columns {
    lassign $entry column x y buffer
    set pins [list [[lindex $tiles $column] getName]/clk [[lindex $tiles [expr {$column + 4}]] getName]/clk]
    lappend arrivals [list $column [latest_arrival $pins] $x $y $buffer]
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 1 }]]
  foreach entry $arrivals {
    lassign $entry column arrival x y buffer
    set moves [expr {round(($latest - $arrival) / $step)}]
    for {set index 0} {$index < $moves} {incr index} {
      insert_buffer -buffer_cell $trim_master -load_pins [get_pins $buffer/A] \
        -location [list $x $y] -buffer_name tile_clock_column_${column}_trim_$index \
        -net_name tile_clock_column_${column}_trim
    }
    puts [format "tile_clock: column %d at %6.1f ps, latest %6.1f ps, %d trim buffers" $column $arrival $latest $moves]
  }
  estimate_parasitics -placement
}

# The branch or the register tree is delayed at its root, whichever is
# early, so that the tiles' registers meet the top's mean arrival
proc align_tile_branch {clock net_name trim_master step} {
  set root  [clock_root_net $net_name]
  set tiles [tile_instances]
  set pins  [lmap inst $tiles { format "%s/clk" [$inst getName] }]
  set internal [tile_internal_latency]

  # The pins' arrival is taken as the budget reference takes the top's
  # registers: midway between early and late, at the slow corner. The mean
  # comes first, since it brings the arrivals up to date.
  set top_mean [mean_clock_arrival $clock slow]
  set sum 0.0
  foreach pin $pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times  [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times $clock slow]} {
      error "tile_clock: no slow-corner arrival of $clock at $pin"
    }
    set sum [expr {$sum + [sta::time_sta_ui [dict get $times $clock slow]]}]
  }
  set tile_registers [expr {$sum / [llength $pins] + $internal}]
  set offset   [expr {$tile_registers - $top_mean}]
  set moves    [expr {round(abs($offset) / $step)}]

  # Loads at the root: the side buffers, and the tree's own roots
  set branch {}
  set tree   {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[string match tile_clock_* [[$iterm getInst] getName]]} {
      lappend branch $name
    } else {
      lappend tree $name
    }
  }
  set loads [expr {$offset > 0 ? $tree : $branch}]
  set which [expr {$offset > 0 ? "register tree" : "tile branch"}]
  if {![llength $loads]} {
    error "tile_clock: no $which loads on $net_name"
  }
  set box [[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set base [expr {$offset > 0 ? "tree_root_delay" : "tile_clock_delay"}]
  for {set index 0} {$index < $moves} {incr index} {
    set buffer [get_full_name [insert_buffer -buffer_cell $trim_master -load_pins [get_pins $loads] \
      -location $location -buffer_name ${base}_$index -net_name $base]]
    set loads [list $buffer/A]
  }
  estimate_parasitics -placement
  puts [format "tile_clock: tile registers at %.1f ps (internal %.1f ps), top mean %.1f ps; %d delay buffers at the %s root" \
    $tile_registers $internal $top_mean $moves $which]
}
