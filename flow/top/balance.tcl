# ============================================================================
# balance.tcl  --  branch latencies of a built tree brought to its mean
# ============================================================================

# The tree builder balances each clock gate's branch against the register
# branch coarsely. Each branch is a group of sinks under one root pin (a
# clock gate's CLK or the register branch's root buffer), and at the leaf
# level under one leaf buffer. A group that is early gets delay buffers at
# its root pin; a group that is late loses the delay buffers that the
# builder put on its root's own path, or else moves up one buffer. The tile
# pins are not on this tree: flow/top/tile_clock.tcl gives them a branch of
# their own.

# Latest arrival at a pin, in the SDC's unit
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The root pin of the branch that clocks a register's clock pin: the first
# clock gate or register root buffer above it, or the pin itself
proc branch_root {iterm register_root} {
  set net [$iterm getNet]
  while 1 {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[$inst getName] eq $register_root} { return "[$inst getName]/A" }
    switch -glob -- [[$inst getMaster] getName] {
      ICG*    { return "[$inst getName]/CLK" }
      BUF*    { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
}

# The input pin of the buffer that drives a register's clock pin, if that
# buffer drives registers alone and lies on the register branch. Leaves
# behind a clock gate are left alone, since delay there would clock the gate
# earlier still against its enable.
proc leaf_root {iterm register_root} {
  if {[branch_root $iterm $register_root] ne "$register_root/A"} {
    return ""
  }
  set driver NULL
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    } elseif {[[[$candidate getInst] getMaster] isBlock] || ![[[$candidate getInst] getMaster] isSequential]} {
      return ""
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return "[[$driver getInst] getName]/A"
}

# A late root pin moves up one level, onto the input net of the clock buffer
# that drives it, which skips that buffer's delay. With MAX_DISTANCE, the
# move is made only where the upper net's driver lies within that many um
# of the pin (Manhattan): on the fourth attempt of top-route-14 the leaf
# balance moved the steering control registers' leaf drivers onto a
# repeater's net 148 um away, which took back the far-load repeaters and
# left those registers 91 to 97 ps after the mean.
proc skip_one_buffer {pin {max_distance -1}} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set driver NULL
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set driver $candidate }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  if {$max_distance >= 0} {
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL"} { return 0 }
    lassign [$upper_driver getAvgXY] ok ux uy
    lassign [$iterm getAvgXY] ok px py
    if {[ord::dbu_to_microns [expr {abs($px - $ux) + abs($py - $uy)}]] > $max_distance} {
      return 0
    }
  }
  $iterm disconnect
  $iterm connect $upper
  return 1
}

# Delay buffers that feed a root pin alone, nearest first
proc exclusive_delay_buffers {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set found {}
  set net [$iterm getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
    lappend found [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $found
}

# The register tree's root buffer: the builder's own root of a tree that
# has no macro sinks, or the register root of one that has
proc register_tree_root {clock net_name} {
  set block [ord::get_db_block]
  if {[$block findInst clkbuf_regs_0_$clock] ne "NULL"} {
    return clkbuf_regs_0_$clock
  }
  if {[$block findInst clkbuf_0_$net_name] ne "NULL"} {
    return clkbuf_0_$net_name
  }
  error "balance: no root buffer for $clock on $net_name"
}

proc balance_tree {clock net_name level trim_buffer step} {
  set block [ord::get_db_block]
  set register_root [register_tree_root $clock $net_name]

  # Groups of register clock pins by branch root
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set root [${level}_root [sta::sta_to_db_pin $pin] $register_root]
    if {$root eq ""} continue
    dict lappend groups $root [pin_arrival [get_full_name $pin]]
  }

  # Target: the mean over every register of the clock, as the port budgets
  # take it. The leaf level's groups leave out the registers behind clock
  # gates, whose own mean differs.
  set target [late_mean $clock]

  set inserted 0
  set removals {}
  set skips    {}
  dict for {root arrivals} $groups {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set moves [expr {round(($target - $mean) / $step)}]
    if {$level eq "leaf" && abs($target - $mean) < 1.5 * $step} { set moves 0 }
    if {$moves > 0} {
      set box [[sta::sta_to_db_pin [get_pins $root]] getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      set base [regsub -all {[^A-Za-z0-9_]} [file dirname $root] _]
      for {set index 0} {$index < $moves} {incr index} {
        insert_buffer -buffer_cell $trim_buffer -load_pins [get_pins $root] -location $location \
          -buffer_name ${base}_clock_trim_$index -net_name ${base}_clock_trim
      }
      incr inserted $moves
    } elseif {$moves < 0} {
      set names [lrange [exclusive_delay_buffers $root] 0 [expr {-$moves - 1}]]
      if {[llength $names]} {
        lappend removals {*}$names
      } else {
        lappend skips $root
      }
    }
    if {$moves != 0 && $level eq "branch"} {
      puts [format "balance: %-48s %4d sinks, mean %6.1f ps, target %6.1f ps, %+d buffers" \
        $root [llength $arrivals] $mean $target $moves]
    }
  }

  # Removals and moves last, since the parasitics estimate follows them only
  # once it is rebuilt
  if {[llength $removals]} {
    remove_buffers {*}$removals
  }
  set skipped 0
  foreach root $skips {
    incr skipped [skip_one_buffer $root 30.0]
  }
  estimate_parasitics -placement

  puts [format "balance: %s %s level, target %.1f ps, %d trim buffers inserted, %d delay buffers removed, %d roots moved up" \
    $clock $level $target $inserted [llength $removals] $skipped]
}

# Registers whose instance names match a pattern are moved up their clock
# tree, one buffer a pass, until each is clocked at least LEAD before the
# clock's mean arrival or reaches a clock gate or the root
proc clock_early {clock pattern lead} {
  set block  [ord::get_db_block]
  set target [expr {[mean_clock_arrival $clock slow] - $lead}]
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} { lappend pins $iterm }
    }
  }
  if {![llength $pins]} {
    error "balance: no registers match $pattern"
  }
  set moves 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set moved 0
    foreach iterm $pins {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[pin_arrival $name] <= $target} continue
      incr moved [skip_one_buffer $name]
    }
    if {!$moved} break
    incr moves $moved
    estimate_parasitics -placement
  }
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "balance: %-40s %6.1f ps, target %6.1f ps" $name [pin_arrival $name] $target]
  }
  puts "balance: $pattern, [llength $pins] registers, $moves moves up the $clock tree"
}

# ----------------------------------------------------------------------------
# Subtree balance
# ----------------------------------------------------------------------------
# The branch and leaf balances above work at the clock gates and the leaf
# buffers. Between them, whole subtrees of the builder's upper tree can stand
# late or early: on top-route-13's tree stage the subtree under
# clkbuf_2_1_0_core_clock_regs (the result stations, credits_home_q and
# u_power at the die's west side) came 60 to 130 ps after the mean, through
# long wires at the ends of its branches, and its port registers broke
# sign-off's port skew limit once routed (top-signoff-8, 76.6 ps against
# 45.5 ps). Each pass walks the register tree from its root and takes the
# first node (buffer or clock gate) of each path whose registers are all off
# the mean on one side and whose mean is more than TOLERANCE off. An early
# node gets trim buffers at its input. A late node moves up one buffer, onto
# the input net of the buffer that drives it; the move stays only where the
# node's mean comes at least half a step nearer the target without taking
# its siblings further off, and is undone otherwise.

# Register clock pins below each node of a register tree, and the nodes in
# order from the root: a dict node -> {depth pin_input sinks}
proc tree_nodes {root_inst} {
  set nodes [dict create]
  set order {}
  set queue [list [list $root_inst 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry inst depth
    set name [$inst getName]
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    lappend order $name
    dict set nodes $name [list $depth {} {}]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output || [$iterm isOutputSignal]} continue
      set child  [$iterm getInst]
      set master [[$child getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        lappend queue [list $child [expr {$depth + 1}]]
        dict set nodes $name [lreplace [dict get $nodes $name] 1 1 \
          [concat [lindex [dict get $nodes $name] 1] [list [$child getName]]]]
      } elseif {[[$child getMaster] isSequential] && [$iterm isClocked]} {
        dict set nodes $name [lreplace [dict get $nodes $name] 2 2 \
          [concat [lindex [dict get $nodes $name] 2] [list "[$child getName]/[[$iterm getMTerm] getName]"]]]
      }
    }
  }
  return [list $order $nodes]
}

# Arrivals of every register below each node, from the leaves up
proc subtree_arrivals {order nodes} {
  set below [dict create]
  foreach name [lreverse $order] {
    lassign [dict get $nodes $name] depth children sinks
    set arrivals [lmap pin $sinks {pin_arrival $pin}]
    foreach child $children {
      lappend arrivals {*}[dict get $below $child]
    }
    dict set below $name $arrivals
  }
  return $below
}

proc node_input {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return "$name/CLK"
  }
  return "$name/A"
}

# Mean of the latest arrivals at every register clock pin of a clock. The
# port budgets' mean_clock_arrival takes each register midway between its
# early and late arrival, which the derates put about 30 ps below the late
# arrival that pin_arrival reads at the slow corner; the balance compares
# late with late.
proc late_mean {clock} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    # Clock gates are no sinks of the tree, as for the port budgets' mean
    if {[string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} continue
    lappend values [pin_arrival [get_full_name $pin]]
  }
  return [mean_of $values]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc balance_subtrees {clock net_name trim_buffer step tolerance passes} {
  set block [ord::get_db_block]
  set root  [$block findInst [register_tree_root $clock $net_name]]
  set trims 0
  set moves 0
  set undone 0
  set far 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    lassign [tree_nodes $root] order nodes
    set below  [subtree_arrivals $order $nodes]
    set target [late_mean $clock]
    set parent [dict create]
    dict for {name node} $nodes {
      foreach child [lindex $node 1] { dict set parent $child $name }
    }
    set taken [dict create]
    set changed 0
    foreach name [lrange $order 1 end] {
      # A node below one that changed in this pass waits for the next
      set up $name
      set skip 0
      while {[dict exists $parent $up]} {
        set up [dict get $parent $up]
        if {[dict exists $taken $up]} { set skip 1; break }
      }
      if {$skip} continue
      set arrivals [dict get $below $name]
      if {![llength $arrivals]} continue
      set mean [mean_of $arrivals]
      set low  [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set pin  [node_input $name]
      if {$target - $mean > $tolerance && $high < $target} {
        set count [expr {round(($target - $mean) / $step)}]
        set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        set base [regsub -all {[^A-Za-z0-9_]} $name _]
        for {set index 0} {$index < $count} {incr index} {
          insert_buffer -buffer_cell $trim_buffer -load_pins [get_pins $pin] -location $location \
            -buffer_name ${base}_subtree_trim_$index -net_name ${base}_subtree_trim
        }
        puts [format "balance: subtree %-44s %4d registers, mean %6.1f ps (%6.1f to %6.1f), target %6.1f ps, %d trim buffers" \
          $name [llength $arrivals] $mean $low $high $target $count]
        incr trims $count
        dict set taken $name 1
        set changed 1
      } elseif {$mean - $target > $tolerance && $low > $target} {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set old_net [$iterm getNet]
        set driver [$old_net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set upper_net [[[$driver getInst] findITerm A] getNet]
        # Every register below the upper net's driver is judged: the move
        # stays where it brings the node at least half a step nearer the
        # target and the summed distance from the target over all of them
        # falls
        set upper_driver [$upper_net getFirstOutput]
        if {$upper_driver eq "NULL" || ![dict exists $nodes [[$upper_driver getInst] getName]]} continue
        # A node far from the upper net's driver would load that net with a
        # long wire, which delays every register below it: on a first run of
        # this balance on top-route-13's placement, 27 moves of late leaves
        # were undone for that reason, at about 30 s each. Only nodes within
        # 20 um of that driver are tried.
        lassign [[$upper_driver getInst] getLocation] ux uy
        set box [$iterm getBBox]
        if {[ord::dbu_to_microns [expr {abs([$box xMin] - $ux) + abs([$box yMin] - $uy)}]] > 20.0} {
          incr far
          continue
        }
        set around [subtree_pins [[$upper_driver getInst] getName] $nodes]
        set spread_before 0.0
        foreach value $around {
          set spread_before [expr {$spread_before + abs([pin_arrival $value] - $target)}]
        }
        $iterm disconnect
        $iterm connect $upper_net
        estimate_parasitics -placement
        set pins_below [subtree_pins $name $nodes]
        set moved_to [mean_of [lmap value $pins_below {pin_arrival $value}]]
        # A level of the upper tree can be worth far more than the node is
        # late; trim buffers at the moved pin then take up the difference
        set trim_names {}
        if {$target - $moved_to > $tolerance / 2.0} {
          set count [expr {round(($target - $moved_to) / $step)}]
          set box [$iterm getBBox]
          set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
          set base [regsub -all {[^A-Za-z0-9_]} $name _]
          for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $trim_buffer -load_pins [get_pins $pin] -location $location \
              -buffer_name ${base}_subtree_up_${pass}_$index -net_name ${base}_subtree_up_$pass
          }
          # insert_buffer appends a number to the names given, so the chain
          # is read back from the pin
          set chain_pin [sta::sta_to_db_pin [get_pins $pin]]
          for {set index 0} {$index < $count} {incr index} {
            set chain_inst [[[$chain_pin getNet] getFirstOutput] getInst]
            lappend trim_names [$chain_inst getName]
            set chain_pin [$chain_inst findITerm A]
          }
          estimate_parasitics -placement
        }
        set after [mean_of [lmap value $pins_below {pin_arrival $value}]]
        set spread_after 0.0
        foreach value $around {
          set spread_after [expr {$spread_after + abs([pin_arrival $value] - $target)}]
        }
        set worse [expr {$spread_after >= $spread_before}]
        if {abs($after - $target) > abs($mean - $target) - $step / 2.0 || $worse} {
          if {[llength $trim_names]} {
            # remove_buffers with a name that matches nothing strips every
            # buffer, the clock trees too
            foreach trim_name $trim_names {
              if {[[ord::get_db_block] findInst $trim_name] eq "NULL"} {
                error "balance: trim buffer $trim_name not found"
              }
            }
            remove_buffers {*}$trim_names
          }
          set iterm [sta::sta_to_db_pin [get_pins $pin]]
          $iterm disconnect
          $iterm connect $old_net
          estimate_parasitics -placement
          puts [format "balance: subtree %-44s %4d registers, mean %6.1f ps, target %6.1f ps, one buffer up and %d trim buffers give %6.1f ps%s, undone" \
            $name [llength $arrivals] $mean $target [llength $trim_names] $after [expr {$worse ? [format " (the registers around it %.0f to %.0f ps off in all)" $spread_before $spread_after] : ""}]]
          incr undone
          continue
        }
        puts [format "balance: subtree %-44s %4d registers, mean %6.1f ps (%6.1f to %6.1f), target %6.1f ps, one buffer up and %d trim buffers: %6.1f ps" \
          $name [llength $arrivals] $mean $low $high $target [llength $trim_names] $after]
        incr trims [llength $trim_names]
        incr moves
        dict set taken $name 1
        set changed 1
      }
    }
    estimate_parasitics -placement
    if {!$changed} break
  }
  puts [format "balance: %s subtrees, %d trim buffers, %d moved up, %d moves undone, %d late nodes far from the net above" $clock $trims $moves $undone $far]
}

# Register clock pins below a node, from the tree_nodes dict
proc subtree_pins {name nodes} {
  lassign [dict get $nodes $name] depth children sinks
  set pins $sinks
  foreach child $children {
    lappend pins {*}[subtree_pins $child $nodes]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Sign-off holds every register on a port path within 5% of the period
# (45.5 ps) of the mean arrival at each corner. A port register whose own
# leaf shares a buffer with registers on time can only be moved alone: an
# early one gets trim buffers ahead of its clock pin, shared by the early
# port registers of its leaf that need the same number. With LATE_MOVES,
# the late ones of one leaf then move up one buffer together, where that
# helps (below); otherwise they are counted. ANNOTATE, run in the caller's
# frame, gives the new nets parasitics. Returns the number of buffers.
proc port_registers {clock} {
  # Keyed by the database's pin, since the database escapes the brackets
  # in a name and the timer does not
  set clocked [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [sta::sta_to_db_pin $pin] [get_full_name $pin]
  }
  set registers [dict create]
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint -slack_max 1e30] {
    lappend pins [get_property $path startpoint]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    # Clock gates are no sinks of the tree
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [dict exists $clocked $iterm]} {
        dict set registers [dict get $clocked $iterm] 1
      }
    }
  }
  return [dict keys $registers]
}

proc trim_port_registers {clock trim_buffer step tolerance prefix late_moves annotate} {
  set target [late_mean $clock]
  set registers [port_registers $clock]
  set groups [dict create]
  set late_groups [dict create]
  foreach pin $registers {
    set arrival [pin_arrival $pin]
    if {abs($arrival) > 1e6} {
      error "balance: no clock arrival at port register $pin"
    }
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if {$arrival - $target > $tolerance} {
      dict lappend late_groups [$net getName] $pin
      continue
    }
    if {$target - $arrival <= $tolerance} continue
    set count [expr {round(($target - $arrival) / $step)}]
    if {$count < 1} continue
    dict lappend groups [list [$net getName] $count] $pin
  }
  set added 0
  set index 0
  dict for {key pins} $groups {
    lassign $key net_name count
    set box [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set step_index 0} {$step_index < $count} {incr step_index} {
      insert_buffer -buffer_cell $trim_buffer -load_pins [get_pins $pins] -location $location \
        -buffer_name ${prefix}_${index}_$step_index -net_name ${prefix}_net_$index
    }
    incr added $count
    incr index
  }
  uplevel 1 $annotate

  # Late port registers of one leaf move up one buffer together, onto the
  # input net of their leaf's driver, where that brings their mean half a
  # step nearer the target and leaves none of them early by more than the
  # tolerance; otherwise they go back
  set moved 0
  set left 0
  if {$late_moves} {
    dict for {net_name pins} $late_groups {
      set iterms [lmap pin $pins {sta::sta_to_db_pin [get_pins $pin]}]
      set old_net [[lindex $iterms 0] getNet]
      set driver [$old_net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        incr left [llength $pins]
        continue
      }
      set before [mean_of [lmap pin $pins {pin_arrival $pin}]]
      set upper_net [[[$driver getInst] findITerm A] getNet]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $upper_net
      }
      uplevel 1 $annotate
      set arrivals [lmap pin $pins {pin_arrival $pin}]
      set after [mean_of $arrivals]
      # The input net of a leaf driver can be long: a first run without this
      # check moved the steering control registers onto a repeater's net
      # across the die's west side, at 211 ps of clock slew
      set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] slew_max}]]
      if {abs($after - $target) > abs($before - $target) - $step / 2.0 || $target - [tcl::mathfunc::min {*}$arrivals] > $tolerance || $slew > 45.0} {
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $old_net
        }
        uplevel 1 $annotate
        puts [format "balance: %2d late port registers on %s, %6.1f ps, one buffer up gives %6.1f ps at %.1f ps of slew, undone" \
          [llength $pins] $net_name $before $after $slew]
        incr left [llength $pins]
        continue
      }
      puts [format "balance: %2d late port registers on %s, %6.1f ps, one buffer up: %6.1f ps" \
        [llength $pins] $net_name $before $after]
      incr moved [llength $pins]
    }
  } else {
    dict for {net_name pins} $late_groups {
      incr left [llength $pins]
    }
  }
  puts [format "balance: %s, %d port registers, target %.1f ps: %d early groups, %d trim buffers; %d late registers moved up, %d left late by more than %.1f ps" \
    $clock [llength $registers] $target [dict size $groups] $added $moved $left $tolerance]
  return $added
}
