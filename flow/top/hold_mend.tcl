# ============================================================================
# hold_mend.tcl  --  delay cells on the hold endpoints that repair leaves
# ============================================================================

# repair_timing -hold stops with RSZ-0064 where it finds no buffer position
# that keeps setup. At global route of top-route-12 it left the north result
# buffer's read_select registers 22.7 ps short at FF: their input, vis0_ready,
# shares its first gates with paths that have little setup to spare, and the
# registers' own clock leaf comes 105 ps after the port budget's reference.
# A delay cell at the endpoint's own pin delays that endpoint alone.
#
# Each round puts one delay cell ahead of every endpoint pin whose hold slack
# at CORNER is under MARGIN ps, where the pin's setup slack is at least KEEP
# ps and twice the missing hold (the slow corner's cell delay is about
# twice the fast one's). CELLS goes from the smallest delay to the largest;
# a miss of STEP ps or more takes the next one up. Ports are left to
# repair_timing, whose buffer goes ahead of the port. New cells stand at
# their endpoint's cell and are legalized by the caller; ANNOTATE, run in the
# caller's frame after each round, gives the new nets parasitics. Returns the
# number of cells added; the endpoints left are printed.

# The kit's delay cells, smallest delay first, as both callers give them
set ::hold_mend_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc mend_hold {corner margin keep cells step rounds prefix annotate} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Path ends go stale once the netlist changes, so every endpoint is
    # read before the first cell goes in; pins stay
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes $corner \
                    -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      set pin  [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[dict exists $ends $name]} continue
      dict set ends $name [list [get_property $path slack] [$pin is_top_level_port] $pin]
    }
    set mended 0
    set left   {}
    dict for {name end} $ends {
      lassign $end slack port pin
      if {$port} {
        lappend left [format "%s %.1f ps (port)" $name $slack]
        continue
      }
      set need  [expr {$margin - $slack}]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup]} { set setup 1e9 }
      if {$setup < max($keep, 2.0 * $need)} {
        lappend left [format "%s %.1f ps (setup %.1f ps)" $name $slack $setup]
        continue
      }
      set index [expr {min([llength $cells] - 1, int($need / $step))}]
      set inst  [[sta::sta_to_db_pin $pin] getInst]
      set box   [$inst getBBox]
      insert_buffer -buffer_cell [lindex $cells $index] -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      incr added
      incr mended
    }
    puts [format "mend_hold: round %d at %s, %d endpoints under %.1f ps, %d delay cells added, %d left" \
      $round $corner [dict size $ends] $margin $mended [llength $left]]
    foreach line $left {
      puts "mend_hold:   left $line"
    }
    if {!$mended} break
    uplevel 1 $annotate
  }
  return $added
}
