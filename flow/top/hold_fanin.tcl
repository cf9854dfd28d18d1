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
# CORNER, worst first, and walks it back from the endpoint: the first input
# pin of a combinational cell whose setup slack (over all paths through it)
# is at least KEEP ps above the cell's own delay at SS gets a delay cell
# ahead of it. CELLS lists the delay cells, smallest first, with their delay
# at FF and at SS (ps, the kit's tables at small load, the SS figure
# rounded up for slew and load); the first whose FF delay covers the miss is
# taken, or else the largest smaller one that the pin's setup allows, which
# mends part of the miss. A pin on a path that already took a cell this round is no
# candidate, unless it is that cell's own pin, so no path takes two. A
# first version asked for setup of twice the miss, although the cell it
# takes can cost several times the miss at SS; the round with it ended at
# -17.1 ps of setup after both hold repairs (top-eco-probe-6).
# ANNOTATE, run in the caller's frame after each round, gives the new nets
# parasitics. Returns the number of cells.

proc mend_hold_fanin {corner margin keep cells rounds prefix annotate} {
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
    set used [dict create]
    foreach entry [lsort -real -index 0 $paths] {
      lassign $entry slack end pins
      set need  [expr {$margin - $slack}]
      # Cells from the first that covers the miss down to the smallest
      set sizes {}
      foreach candidate $cells {
        set sizes [linsert $sizes 0 $candidate]
        if {[lindex $candidate 1] >= $need} break
      }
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
        set name [get_full_name $pin]
        if {[dict exists $used $name] && ![dict exists $chosen $name]} continue
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup]} continue
        foreach candidate $sizes {
          lassign $candidate cell fast slow
          if {$setup >= $keep + $slow} {
            set found $name
            break
          }
        }
        if {$found ne ""} break
      }
      if {$found eq ""} {
        lappend left [format "%s %.1f ps" $end $slack]
        continue
      }
      # The worst endpoint behind a pin sizes its cell
      if {![dict exists $chosen $found]} {
        dict set chosen $found $cell
        if {$fast < $need} {
          lappend left [format "%s %.1f ps, %s at %s covers %.0f ps" $end $slack $cell $found $fast]
        }
      }
      foreach pin $pins { dict set used [get_full_name $pin] 1 }
    }
    dict for {name cell} $chosen {
      set pin   [get_pins $name]
      set box   [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      puts "mend_hold_fanin: $name, $cell"
      incr added
    }
    puts [format "mend_hold_fanin: round %d at %s, %d endpoints under %.1f ps, %d delay cells, %d endpoints left or mended in part" \
      $round $corner [llength $paths] $margin [dict size $chosen] [llength $left]]
    foreach line $left {
      puts "mend_hold_fanin:   left $line"
    }
    if {![dict size $chosen]} break
    uplevel 1 $annotate
  }
  return $added
}

# The kit's delay cells: name, delay at FF and at SS in ps
set ::hold_fanin_cells {
  {HB1xp67_ASAP7_75t_R 13 35}
  {HB2xp67_ASAP7_75t_R 20 55}
  {HB3xp67_ASAP7_75t_R 28 75}
  {HB4xp67_ASAP7_75t_R 36 100}
}
