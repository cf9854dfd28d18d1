# ============================================================================
# leaf_split.tcl  --  wide clock leaves shared between copies of their driver
# ============================================================================

# The tree builder leaves some leaf nets long and thin: up to 20 registers
# along a tile's link edge or a configuration row, 50 to 86 um across
# (top-route-13's tree stage, 17 leaves over 50 um of half-perimeter). Their
# far pins read 45 to 89 ps of slew at the slow corner on the placement
# estimate and up to 162 ps at the typical corner once routed
# (top-signoff-8), against the kit's 60 ps. A new level of buffers would
# move the leaf's latency; instead the leaf's driver gets copies of the same
# master on the same input net, each driving one run of the registers
# taken in order along the leaf's long side, and every driver stands at the
# centre of its own run. The caller legalizes the new cells.
#
# A leaf is a clock net driven by a buffer that drives register clock pins
# alone. It is split where its registers span more than SPAN um (width plus
# height), or where SLEW (ps, at CORNER, 0 for none) is exceeded at one of
# its pins, into as many runs as the larger excess asks for, up to four.
# Returns the number of drivers added.

proc leaf_runs {iterms span max_span slew max_slew} {
  set runs [expr {max(1, int(ceil($span / double($max_span))))}]
  if {$max_slew > 0} {
    set runs [expr {max($runs, int(ceil($slew / double($max_slew))))}]
  }
  return [expr {min(4, min($runs, [llength $iterms] / 2))}]
}

# Centre, in database units, of loads given as {iterm x y}
proc load_centre {loads} {
  set sx 0
  set sy 0
  foreach load $loads {
    incr sx [lindex $load 1]
    incr sy [lindex $load 2]
  }
  return [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
}

proc split_wide_leaves {max_span max_slew corner} {
  set block [ord::get_db_block]
  set added 0
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} continue
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set sinks {}
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set sink_master [[$iterm getInst] getMaster]
      if {[$sink_master isBlock] || ![$sink_master isSequential] || ![$iterm isClocked]} {
        set registers_only 0
        break
      }
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
    if {!$registers_only || [llength $sinks] < 4 || [llength [$net getBTerms]]} continue
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set width  [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0]}]]
    set height [ord::dbu_to_microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
    set worst 0.0
    if {$max_slew > 0} {
      foreach sink $sinks {
        set iterm [lindex $sink 0]
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
      }
    }
    # A slew that the driver already receives is left to the net above
    if {$max_slew > 0 && $width + $height <= $max_span} {
      set input_slew [get_property [get_pins "[[$driver getInst] getName]/A"] slew_max]
      if {$input_slew > $max_slew} {
        puts [format "leaf_split: %-56s %5.1f ps at its registers, %5.1f ps at its driver's input, left" \
          [$net getName] $worst $input_slew]
        continue
      }
    }
    set runs [leaf_runs $sinks [expr {$width + $height}] $max_span $worst $max_slew]
    if {$runs < 2} continue
    lappend leaves [list $net $driver $sinks $runs [expr {$width >= $height ? 1 : 2}] $width $height $worst]
  }

  foreach leaf $leaves {
    lassign $leaf net driver sinks runs axis width height worst
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set in_net [[$inst findITerm A] getNet]
    set sinks  [lsort -integer -index $axis $sinks]
    set count  [llength $sinks]
    for {set run 0} {$run < $runs} {incr run} {
      set first [expr {$run * $count / $runs}]
      set last  [expr {($run + 1) * $count / $runs - 1}]
      set group [lrange $sinks $first $last]
      lassign [load_centre $group] cx cy
      if {$run == 0} {
        # The first run keeps the original driver and net
        set run_inst $inst
      } else {
        set base [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
        set run_inst [odb::dbInst_create $block $master ${base}_split_$run]
        set run_net  [odb::dbNet_create $block ${base}_split_net_$run]
        $run_net setSigType CLOCK
        [$run_inst findITerm A] connect $in_net
        [$run_inst findITerm Y] connect $run_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $run_net
        }
        incr added
      }
      $run_inst setLocation $cx $cy
      $run_inst setPlacementStatus PLACED
    }
    puts [format "leaf_split: %-56s %3d registers, %5.1f x %5.1f um, %5.1f ps, %d drivers %s" \
      [$net getName] $count $width $height $worst $runs [$master getName]]
  }
  puts "leaf_split: [llength $leaves] leaves split, $added drivers added"
  return $added
}

# Clock nets whose loads read more than MAX_SLEW ps at CORNER get a
# stronger driver of the same flavour, up to BUFx24; on top-route-13's tree
# stage the upper nets' far ends read up to 141 ps at the slow corner,
# where a leaf driver's own output slew then follows its input. Returns the
# number of drivers resized.
proc strengthen_clock_drivers {max_slew corner} {
  set ladder {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set resized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx\d+f?)_(ASAP7_75t_\w+)$} $master -> size flavour]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= $max_slew} continue
    set input [$inst findITerm A]
    set position [lsearch -exact $ladder $size]
    if {$position < 0} { set position 0 }
    # One rung for each fifth over the limit
    set rungs [expr {max(1, int(ceil(($worst / $max_slew - 1.0) * 5.0)))}]
    set target [lindex $ladder [expr {min([llength $ladder] - 1, $position + $rungs)}]]
    if {$target eq $size} continue
    set new_master [[ord::get_db] findMaster ${target}_$flavour]
    if {$new_master eq "NULL"} continue
    puts [format "strengthen: %-52s %5.1f ps, %s to %s" [$net getName] $worst $master ${target}_$flavour]
    $inst swapMaster $new_master
    incr resized
  }
  puts "strengthen: $resized clock drivers resized"
  return $resized
}

# Clock nets that carry a buffer's output to loads far from it get a
# repeater ahead of each far group of loads, half way between the driver and
# the group. On top-route-13's tree stage one repeater of the builder
# (wire13902, at x 79 um) drove six loads over the die's west side, leaf
# drivers up to 151 um from it among them, which received 110 to 141 ps of
# slew at the slow corner and clocked the result stations, u_power and the
# steering control registers 50 to 95 ps after the mean. The builder's
# repair_clock_nets repeats only the root's wire. Loads more than DISTANCE
# um from the driver (Manhattan), within GROUP um of each other, share one
# repeater; the balance that follows takes up the latency. Returns the
# number of repeaters.
proc repeat_far_clock_loads {distance group buffer} {
  set block [ord::get_db_block]
  set jobs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {[ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] > $distance} {
        lappend far [list $iterm $x $y]
      }
    }
    if {![llength $far]} continue
    # Greedy groups: each far load joins the first group whose first load
    # lies within GROUP um of it
    set groups {}
    foreach load $far {
      lassign $load iterm x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex [lindex $groups $index] 0] first fx fy
        if {[ord::dbu_to_microns [expr {abs($x - $fx) + abs($y - $fy)}]] <= $group} {
          lset groups $index [concat [lindex $groups $index] [list $load]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $load] }
    }
    lappend jobs [list $net $dx $dy $groups]
  }
  set added 0
  foreach job $jobs {
    lassign $job net dx dy groups
    foreach loads $groups {
      lassign [load_centre $loads] cx cy
      set location [list [ord::dbu_to_microns [expr {($dx + $cx) / 2}]] [ord::dbu_to_microns [expr {($dy + $cy) / 2}]]]
      set pins [lmap load $loads {
        set iterm [lindex $load 0]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      set base [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
      insert_buffer -buffer_cell $buffer -load_pins $pins -location $location \
        -buffer_name ${base}_far_$added -net_name ${base}_far_net_$added
      puts [format "repeat: %-52s %2d loads %5.1f um away, repeater at (%.1f, %.1f)" \
        [$net getName] [llength $loads] \
        [ord::dbu_to_microns [expr {abs($cx - $dx) + abs($cy - $dy)}]] {*}$location]
      incr added
    }
  }
  puts "repeat: $added repeaters ahead of far clock loads"
  return $added
}
