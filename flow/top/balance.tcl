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
# that drives it, which skips that buffer's delay
proc skip_one_buffer {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set driver NULL
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set driver $candidate }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set upper [[[$driver getInst] findITerm A] getNet]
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

  # Target: the mean over every register of the top
  set sum 0.0
  set count 0
  dict for {root arrivals} $groups {
    set sum [expr {$sum + [tcl::mathop::+ {*}$arrivals]}]
    incr count [llength $arrivals]
  }
  set target [expr {$sum / $count}]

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
    incr skipped [skip_one_buffer $root]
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
