# ============================================================================
# hold_fanin.tcl  --  delay cells on a hold path's own branch
# ============================================================================
# repair_timing -hold and mend_hold (flow/top/hold_mend.tcl) put delay at
# the endpoint, where every path into it passes. The north result buffer's
# read_select registers miss hold at FF from vis0_ready while their setup
# has under 10 ps to spare (top-signoff-9: -15.2 ps; top-eco-probe-4: -11.2
# ps left by repair_timing): the short path and the long path leave the
# input's first gates on different branches and meet again only at each
# register's last gate. A delay cell on the short branch alone delays no
# long path.
#
# Each round reads the worst hold path of every endpoint under MARGIN ps at
# CORNER and walks it back from the endpoint: the first input pin of a
# combinational cell whose setup slack (over all paths through it) is at
# least KEEP ps and RATIO times the missing hold gets a delay cell ahead of
# it. CELLS goes from the smallest delay to the largest; a miss of STEP ps
# or more takes the next one up. A pin serves every endpoint behind it, so
# each pin takes one cell a round. ANNOTATE, run in the caller's frame after
# each round, gives the new nets parasitics. Returns the number of cells.

proc mend_hold_fanin {corner margin keep ratio cells step rounds prefix annotate} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set chosen [dict create]
    set left   {}
    # Path ends go stale once the timer runs again (a pin's setup slack
    # runs it), so each path is read whole before any pin is judged
    set paths {}
    foreach path [find_timing_paths -path_delay min -scenes $corner \
                    -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      set pins {}
      foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
      }
      lappend paths [list [get_property $path slack] [get_full_name [get_property $path endpoint]] $pins]
    }
    foreach entry $paths {
      lassign $entry slack end pins
      set need  [expr {$margin - $slack}]
      set found ""
      foreach pin [lreverse $pins] {
        if {[$pin is_top_level_port]} break
        if {[get_property $pin direction] ne "input"} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        # The endpoint's own pin is mend_hold's; sequential cells end the walk
        if {[$master isSequential] || [$master isBlock]} {
          if {[get_full_name $pin] eq $end} continue
          break
        }
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup]} continue
        if {$setup >= max($keep, $ratio * $need)} {
          set found [get_full_name $pin]
          break
        }
      }
      if {$found eq ""} {
        lappend left [format "%s %.1f ps" $end $slack]
        continue
      }
      # The worst endpoint behind a pin sizes its cell
      if {![dict exists $chosen $found] || [dict get $chosen $found] < $need} {
        dict set chosen $found $need
      }
    }
    dict for {name need} $chosen {
      set pin   [get_pins $name]
      set index [expr {min([llength $cells] - 1, int($need / $step))}]
      set box   [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      insert_buffer -buffer_cell [lindex $cells $index] -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      puts [format "mend_hold_fanin: %s, %.1f ps short, %s" $name $need [lindex $cells $index]]
      incr added
    }
    puts [format "mend_hold_fanin: round %d at %s, %d endpoints under %.1f ps, %d delay cells, %d endpoints without a branch pin" \
      $round $corner [llength $paths] $margin [dict size $chosen] [llength $left]]
    foreach line $left {
      puts "mend_hold_fanin:   left $line"
    }
    if {![dict size $chosen]} break
    uplevel 1 $annotate
  }
  return $added
}
