# ============================================================================
# recover.tcl  --  delay cells that cost functional setup, taken back
# ============================================================================
# Each hold repair puts its delay cells where its own mode, corner and
# wires show a miss: the tree stage in func and then in shift on placement
# estimates, the functional round on the routed top. A later repair's cell
# on a shared path can make an earlier one redundant, and each repair sees
# setup on the wires of its own time. On top-route-17 the steering slot
# register behind quad1_data[156] missed setup by 12.27 ps at SS behind
# three HB4 cells (top-signoff-12): the branch cell of the tree stage's
# functional repair, put in before the two others on the input's trunk,
# left its register +74.4 ps of hold at FF in shift and +84.6 ps in func,
# more than its own 35 to 43 ps at FF (top-eco-probe-11).
#
# This stage reads every mode at both corners, on the routed wires and the
# placement estimate of the nets without wires, in one session a mode and
# corner (flow/top/recover_slacks.tcl), and then, for every delay cell whose
# setup slack in a setup mode at SS is under RECOVER_SETUP_KEEP ps, takes
# the mildest change that brings it above the keep (a smaller delay cell,
# down to none), or else the largest change that hold allows: hold in every
# mode at both corners, less the change's delay there, must stay at least
# RECOVER_HOLD_MARGIN ps. A smaller cell's delay is the cell's own delay
# scaled by the kit's table at small load (flow/top/hold_fanin.tcl). One
# change a setup path: the delay cells on a changed cell's worst setup path
# are left as they are. Changed nets lose their wires; the next round
# estimates and routes them.
#
# RECOVER_MODES        mode=SDC pairs, every mode with hold checks
# RECOVER_SETUP_MODES  the modes whose setup the cells cost
# RECOVER_SETUP_KEEP   setup slack in ps below which a cell is judged
# RECOVER_HOLD_MARGIN  hold slack in ps that every change leaves
# ECO_NAME, REPORT_DIR, LOG_DIR, TILE_SLOW_LIB, TILE_FAST_LIB

source flow/top/eco_parasitics.tcl
source flow/top/hold_fanin.tcl

read_db $::env(INPUT_ODB)
set block   [ord::get_db_block]
set name    $::env(ECO_NAME)
set reports $::env(REPORT_DIR)
file mkdir $reports $::env(LOG_DIR)

set keep   $::env(RECOVER_SETUP_KEEP)
set margin $::env(RECOVER_HOLD_MARGIN)
set setup_modes $::env(RECOVER_SETUP_MODES)

# ----------------------------------------------------------------------------
# Slacks of every mode at both corners
# ----------------------------------------------------------------------------
set spef $reports/${name}.spef
define_process_corner -ext_model_index 0 X
extract_to_spef $spef

set modes {}
set jobs  {}
foreach pair $::env(RECOVER_MODES) {
  lassign [split $pair =] mode sdc
  lappend modes $mode
  foreach corner {SS FF} {
    set lib [expr {$corner eq "SS" ? $::env(TILE_SLOW_LIB) : $::env(TILE_FAST_LIB)}]
    set setup_keep [expr {$corner eq "SS" && [lsearch -exact $setup_modes $mode] >= 0 ? $keep : ""}]
    lappend jobs [format {env MODE=%s CORNER=%s SDC_FILE=%s INPUT_ODB=%s INPUT_SPEF=%s TILE_LIB=%s OUTPUT=%s SETUP_KEEP=%s openroad -no_init -threads 2 -exit -log %s flow/top/recover_slacks.tcl > /dev/null 2>&1 & pids+=($!)} \
      $mode $corner $sdc $::env(INPUT_ODB) $spef $lib $reports/${name}_${mode}_${corner}.txt \
      [expr {$setup_keep eq "" ? "''" : $setup_keep}] $::env(LOG_DIR)/${name}_${mode}_${corner}.log]
  }
}
foreach mode $setup_modes {
  if {[lsearch -exact $modes $mode] < 0} {
    error "recover: setup mode $mode is not among RECOVER_MODES"
  }
}
# Every session at once; a session that fails fails the stage
set script "pids=(); [join $jobs {; }]; status=0; for pid in \"\${pids\[@\]}\"; do wait \$pid || status=1; done; exit \$status"
foreach mode $modes {
  foreach corner {SS FF} {
    file delete -force $reports/${name}_${mode}_${corner}.txt
  }
}
if {[catch {exec bash -c $script} message]} {
  error "recover: a slack session failed ($message), see $::env(LOG_DIR)/${name}_*.log"
}

# ----------------------------------------------------------------------------
# The slacks read back
# ----------------------------------------------------------------------------
# data(mode,corner,cell) = {hold_r hold_f delay_min_r delay_min_f setup delay_max_r delay_max_f}
array set data {}
set masters [dict create]
set worst_setup [dict create]
set path_cells  [dict create]
set into_tiles  [dict create]
foreach mode $modes {
  foreach corner {SS FF} {
    set file $reports/${name}_${mode}_${corner}.txt
    if {![file exists $file]} {
      error "recover: $file was not written"
    }
    set in [open $file]
    set lines 0
    while {[gets $in line] >= 0} {
      set fields [split $line " "]
      switch -- [lindex $fields 0] {
        cell {
          if {[llength $fields] != 10} {
            error "recover: $file: unparsed line: $line"
          }
          set cell [lindex $fields 1]
          dict set masters $cell [lindex $fields 2]
          set data($mode,$corner,$cell) [lrange $fields 3 end]
        }
        path {
          set cell  [lindex $fields 1]
          set slack [lindex $fields 2]
          # The tiles' Liberty views do not show hold inside a tile, where
          # flat timing reads the tiles' input registers short at FF
          # (own-checks-10): the delay on a path into a tile stays
          if {[regexp {^([^/]+)/[^/]+$} [lindex $fields 3] -> end_inst]} {
            set end [$block findInst $end_inst]
            if {$end ne "NULL" && [[$end getMaster] isBlock]} {
              dict set into_tiles $cell 1
              continue
            }
          }
          if {![dict exists $worst_setup $cell] || $slack < [dict get $worst_setup $cell]} {
            dict set worst_setup $cell $slack
          }
          dict set path_cells $cell [lsort -unique [concat \
            [expr {[dict exists $path_cells $cell] ? [dict get $path_cells $cell] : {}}] \
            [lrange $fields 4 end]]]
        }
        default {
          error "recover: $file: unparsed line: $line"
        }
      }
      incr lines
    }
    close $in
    if {!$lines} {
      error "recover: $file is empty"
    }
  }
}
# Every session saw the same cells
set count [dict size $masters]
foreach mode $modes {
  foreach corner {SS FF} {
    if {[llength [array names data $mode,$corner,*]] != $count} {
      error "recover: $mode at $corner read [llength [array names data $mode,$corner,*]] delay cells of $count"
    }
  }
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# The kit's delay cells with their delays at FF and SS (flow/top/hold_fanin.tcl)
set table [dict create]
foreach entry $::hold_fanin_cells {
  lassign $entry cell fast slow
  dict set table $cell [list $fast $slow]
}

proc is_inf {value} { expr {$value eq "inf"} }

# The change from a cell's master to NEW ("" for none): the worst hold left
# in any mode, corner and edge, and the setup gained at SS in the worst
# setup mode
proc judge {cell old new} {
  global data modes setup_modes table
  lassign [dict get $table $old] old_fast old_slow
  if {$new eq ""} {
    set keep_fast 0.0
    set keep_slow 0.0
  } else {
    lassign [dict get $table $new] new_fast new_slow
    set keep_fast [expr {double($new_fast) / $old_fast}]
    set keep_slow [expr {double($new_slow) / $old_slow}]
  }
  set hold_left inf
  foreach mode $modes {
    foreach corner {SS FF} {
      lassign $data($mode,$corner,$cell) hold_r hold_f delay_r delay_f
      set kept [expr {$corner eq "SS" ? $keep_slow : $keep_fast}]
      foreach hold [list $hold_r $hold_f] delay [list $delay_r $delay_f] {
        if {[is_inf $hold]} continue
        if {[is_inf $delay]} {
          error "recover: $cell has hold $hold ps in $mode at $corner but no delay"
        }
        set left [expr {$hold - $delay * (1.0 - $kept)}]
        if {[is_inf $hold_left] || $left < $hold_left} { set hold_left $left }
      }
    }
  }
  set gain inf
  foreach mode $setup_modes {
    lassign $data($mode,SS,$cell) - - - - setup delay_r delay_f
    if {[is_inf $setup]} continue
    set delays [lmap d [list $delay_r $delay_f] { expr {[is_inf $d] ? 0.0 : $d} }]
    set mode_gain [expr {[tcl::mathfunc::min {*}$delays] * (1.0 - $keep_slow)}]
    if {[is_inf $gain] || $mode_gain < $gain} { set gain $mode_gain }
  }
  if {[is_inf $gain]} { set gain 0.0 }
  return [list $hold_left $gain]
}

set candidates {}
dict for {cell slack} $worst_setup {
  lappend candidates [list $cell $slack]
}
set report [open $reports/${name}.rpt w]
puts $report "# Delay cells under $keep ps of setup at SS in [join $setup_modes {, }], worst first"
puts $report "# cell  master  setup  change  setup after (estimated)  hold left (ps, worst mode, corner and edge)"
set done     [dict create]
set changes  {}
set left     0
foreach entry [lsort -real -index 1 $candidates] {
  lassign $entry cell slack
  if {[dict exists $done $cell] || [dict exists $into_tiles $cell]} continue
  set inst [$block findInst $cell]
  set old  [dict get $masters $cell]
  if {$inst eq "NULL" || [$inst isDoNotTouch] || ![dict exists $table $old]} {
    puts $report [format "%s %s %.1f left: not a free delay cell of the table" $cell $old $slack]
    incr left
    continue
  }
  # Smaller cells, largest first, then none; none only where the output
  # reaches no port
  set options {}
  foreach entry $::hold_fanin_cells {
    set smaller [lindex $entry 0]
    if {$smaller eq $old} break
    set options [linsert $options 0 $smaller]
  }
  set output [[$inst findITerm Y] getNet]
  if {[$output getBTermCount] == 0} {
    lappend options ""
  }
  set chosen ""
  set best   ""
  foreach new $options {
    lassign [judge $cell $old $new] hold_left gain
    if {![is_inf $hold_left] && $hold_left < $margin} continue
    if {$slack + $gain >= $keep} {
      set chosen [list $new $hold_left $gain]
      break
    }
    if {$best eq "" || $gain > [lindex $best 2]} {
      set best [list $new $hold_left $gain]
    }
  }
  if {$chosen eq ""} { set chosen $best }
  if {$chosen eq ""} {
    puts $report [format "%s %s %.1f left: hold allows no smaller cell" $cell $old $slack]
    incr left
    continue
  }
  lassign $chosen new hold_left gain
  puts $report [format "%s %s %.1f %s %.1f %s" $cell $old $slack \
    [expr {$new eq "" ? "removed" : $new}] [expr {$slack + $gain}] \
    [expr {[is_inf $hold_left] ? "no hold check" : [format %.1f $hold_left]}]]
  lappend changes [list $cell $new]
  dict set done $cell 1
  foreach other [dict get $path_cells $cell] { dict set done $other 1 }
}

# The wires of a changed net no longer reach its pins as they stand
proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set removed 0
set resized 0
foreach change $changes {
  lassign $change cell new
  set inst   [$block findInst $cell]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$new ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $new]
    unroute $input
    unroute $output
    incr resized
    continue
  }
  # The output's loads move onto the input's net
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  unroute $input
  incr removed
}
close $report
puts "recover: [llength $candidates] delay cells under $keep ps of setup, $resized given a smaller cell, $removed removed, $left left, [dict size $into_tiles] on paths into the tiles left (report $reports/${name}.rpt)"

check_placement -verbose
write_db $::env(OUTPUT_ODB)
