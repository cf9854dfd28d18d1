# ============================================================================
# graft.tcl  --  late clock subtrees moved onto earlier nets nearby
# ============================================================================
# The core tree reaches the die's west edge through a chain of long-wire
# repeaters, and the registers there come late: on the routed top-route-14
# the steering control registers (77 registers under one repeater) read 74
# to 82 ps after the mean at SS, and the power controller's registers (31
# under another) 76 to 116 ps, where sign-off allows port registers 45.5 ps.
# Neither the tree stage's balance nor repeaters from higher levels could
# bring them in (top-tree-probe-3: each 50 to 70 um stage costs about 65
# ps, the wire as much as the buffer it skips). Other branches of the same
# clock pass close by much earlier: the clock gates' feeds and delay buffers
# of the gated trees run along the same edge 30 to 110 ps sooner.
#
# A late subtree is a clock buffer below which every register is later than
# the mean by more than a tolerance, whose parent is not, and which clocks at
# least one port register. Its input moves onto the net of a nearby clock
# buffer (the donor) whose output arrival is nearest to the subtree's input
# arrival less the subtree's mean lateness beyond TARGET ps. A target above
# zero keeps part of the lateness, which the paths into these registers
# were repaired against (top-eco-probe-4: grafted to the mean, setup into
# the steering control registers fell from +3.7 to -77.9 ps at SS, where
# an input's hold buffers and a tile's credit path across the die had
# counted on the late clock). Both lie on the ungated tree:
# no clock gate above either, so the subtree keeps the gating it had (none)
# and the donor's branch gains one load. Where a donor one BUFFER earlier
# (BUFFER_DELAY ps, its delay driving one clock buffer at SS) comes nearer,
# the graft takes such a buffer beside the subtree's input.
#
# Arrivals are the latest at the slow corner on the caller's parasitics.

# Clock buffers above a pin, nearest first, through buffers, inverters and
# clock gates; the second list holds the clock gates among them
proc clock_drivers_above {iterm} {
  set above {}
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend above [$inst getName]
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      lappend above [$inst getName]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {[llength $above] > 100} {
      error "graft: clock path above [[$iterm getInst] getName] does not end"
    }
  }
  return [list $above $gates]
}

# Registers that start a path to an output port or end one from an input
# port, by structure: exceptions do not hide them (sign-off counts the
# power controller's isolate register, whose paths to the outputs through
# the clamps are false, among the port registers)
proc structural_port_registers {clock} {
  set clocked [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set clocked [$inst getName] [get_full_name $pin]
  }
  set found [dict create]
  set ends [concat \
    [get_fanin -to [all_outputs] -startpoints_only -flat] \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]]
  foreach pin $ends {
    if {[$pin is_top_level_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $clocked [$inst getName]]} {
      dict set found [dict get $clocked [$inst getName]] 1
    }
  }
  return [dict keys $found]
}

proc graft_late_subtrees {clock tolerance target radius max_residual buffer buffer_delay} {
  set block [ord::get_db_block]
  set mean  [late_mean $clock]
  set ports [dict create]
  foreach pin [structural_port_registers $clock] { dict set ports $pin 1 }

  # Every register's clock path; subtree members by clock buffer
  set below  [dict create]
  set parent [dict create]
  set gated  [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [clock_drivers_above $iterm] above gates
    set name [get_full_name $pin]
    set offset [expr {[pin_arrival $name] - $mean}]
    set is_gated 0
    for {set i [expr {[llength $above] - 1}]} {$i >= 0} {incr i -1} {
      set node [lindex $above $i]
      if {[lsearch -exact $gates $node] >= 0} { set is_gated 1 }
      dict set gated $node [expr {$is_gated || [lsearch -exact $gates $node] >= 0}]
    }
    foreach node $above next [lrange $above 1 end] {
      dict lappend below $node [list $offset [dict exists $ports $name]]
      if {$next ne ""} { dict set parent $node $next }
    }
  }

  # Maximal late subtrees on the ungated tree
  proc all_late {members tolerance} {
    foreach member $members {
      if {[lindex $member 0] <= $tolerance} { return 0 }
    }
    return 1
  }
  set late {}
  dict for {node members} $below {
    if {[dict get $gated $node]} continue
    if {![string match BUF* [[[$block findInst $node] getMaster] getName]]} continue
    if {![all_late $members $tolerance]} continue
    if {[dict exists $parent $node] && [all_late [dict get $below [dict get $parent $node]] $tolerance]} continue
    set has_port 0
    foreach member $members { if {[lindex $member 1]} { set has_port 1 } }
    if {!$has_port} {
      puts [format "graft: %s, %d registers all late but no port register, left" $node [llength $members]]
      continue
    }
    lappend late $node
  }

  # Donors: buffers on the ungated tree of this clock, with their output
  # arrival and location
  set donors {}
  dict for {node is_gated} $gated {
    if {$is_gated} continue
    set inst [$block findInst $node]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    lassign [$output getAvgXY] ok x y
    lappend donors [list $node [pin_arrival $node/Y] $x $y [$output getNet]]
  }

  set grafts {}
  foreach node $late {
    set inst  [$block findInst $node]
    set input [$inst findITerm A]
    lassign [$input getAvgXY] ok x y
    set arrival [pin_arrival $node/A]
    set offsets [lmap member [dict get $below $node] {lindex $member 0}]
    set shift   [expr {[mean_of $offsets] - $target}]
    set want    [expr {$arrival - $shift}]
    # Nodes in the subtree itself and the present driver's net are no donors
    set own [dict create]
    dict for {other members} $below {
      if {[dict exists $parent $other]} {
        set up $other
        while {[dict exists $parent $up]} {
          set up [dict get $parent $up]
          if {$up eq $node} { dict set own $other 1; break }
        }
      }
    }
    set best ""
    foreach donor $donors {
      lassign $donor name donor_arrival dx dy net
      if {$name eq $node || [dict exists $own $name] || $net eq [$input getNet]} continue
      set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
      if {$distance > $radius} continue
      foreach buffers {0 1} {
        set residual [expr {abs($donor_arrival + $buffers * $buffer_delay - $want)}]
        if {$best eq "" || $residual < [lindex $best 1]} {
          set best [list $name $residual $donor_arrival $distance $net $buffers]
        }
      }
    }
    set low  [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    if {$best eq "" || [lindex $best 1] > $max_residual} {
      puts [format "graft: %s, %d registers %+.1f to %+.1f ps, no donor within %.0f um and %.0f ps" \
        $node [llength $offsets] $low $high $radius $max_residual]
      continue
    }
    lassign $best donor residual donor_arrival distance net buffers
    puts [format "graft: %s, %d registers %+.1f to %+.1f ps (input %.1f ps, wanted %.1f ps), onto %s at %.1f ps with %d buffers, %.1f um away" \
      $node [llength $offsets] $low $high $arrival $want $donor $donor_arrival $buffers $distance]
    lappend grafts [list $node $input $net $buffers $x $y $arrival]
  }
  # Buffer names count on across calls, so that a later pass makes new ones
  if {![info exists ::graft_buffers]} { set ::graft_buffers 0 }
  foreach graft $grafts {
    lassign $graft node input net buffers x y before
    $input disconnect
    $input connect $net
    if {$buffers} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $node/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_graft_$::graft_buffers -net_name clock_graft_net_$::graft_buffers
      incr ::graft_buffers
    }
    puts [format "graft: %s input now %.1f ps (was %.1f ps; the changed nets without wires)" \
      $node [pin_arrival $node/A] $before]
  }
  return [llength $grafts]
}
