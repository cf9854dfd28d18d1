# ============================================================================
# flat_timing.tcl  --  both levels linked flat, one mode at one corner
# ============================================================================

set mode    $::env(MODE)
set corner  $::env(CORNER)
set reports $::env(REPORT_DIR)
set name    "flat_timing $mode $corner"
file mkdir $reports

set run_start [clock seconds]
proc elapsed {step} {
  puts [format "%s: %s at %d s" $::name $step [expr {[clock seconds] - $::run_start}]]
}

set problems 0
proc problem {text} {
  incr ::problems
  puts "ERROR $::name: $text"
}
proc finish {} {
  if {$::problems} {
    puts "FAIL $::name: $::problems problems"
    exit 1
  }
  puts "PASS $::name: $::summary"
  exit 0
}

# A step runs at global level, as the SDC expects, and every warning that
# it prints counts as a problem, since a name that sta cannot match is
# left out of the timing.
proc checked {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
  foreach line [lrange $warnings 0 9] {
    problem "$step: $line"
  }
  if {[llength $warnings] > 10} {
    problem "$step: [expr {[llength $warnings] - 10}] more warnings"
  }
  if {$failed} {
    problem "$step: $message"
  }
}

# Setup is judged at the slow corner and hold at the fast one
switch $corner {
  SS      { set side max; set check setup }
  FF      { set side min; set check hold }
  default { problem "corner $corner is not SS or FF"; finish }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set tile_netlist $::env(TILE_NETLIST)
set top_netlist  $::env(TOP_NETLIST)
set tile_spef    $::env(TILE_SPEF)
set top_spef     $::env(TOP_SPEF)
set sdc_file     $::env(SDC_FILE)
set tiles        $::env(TILE_INSTANCES)

foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc_file] {
  if {![file isfile $file]} { problem "missing file $file" }
}
if {$problems} finish

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Every threshold flavour that the flow maps to, at one kit corner. The kit
# links one of its files under a second name, and its FAKE files hold flops
# that the flow never uses.
suppress_msg 1212
set libraries 0
foreach flavour {L R SL} {
  foreach file [lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_*.lib*]] {
    if {[string match *FAKE* $file] || [file type $file] eq "link"} continue
    read_liberty $file
    incr libraries
  }
}
if {$libraries != 15} {
  problem "$libraries Liberty files for $corner, expected 15 (five groups of three flavours)"
  finish
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
checked link {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design hiz_top
}
if {$problems} finish

# Every leaf must be a Liberty cell. A module that the netlists do not
# define becomes a black box, which would hide every path through it.
set leaves 0
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[[$instance cell] liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
  }
}
$iterator finish
foreach entry [lrange $unlinked 0 9] {
  problem "unlinked instance $entry"
}
if {[llength $unlinked] > 10} {
  problem "[expr {[llength $unlinked] - 10}] more unlinked instances"
}

# Every copy of the tile gets the tile's SPEF, so the copies named for it
# must be exactly the hiz_tile instances of the top
set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == hiz_tile" *] { get_full_name $cell }]]
foreach tile $tiles {
  if {$tile ni $copies} { problem "no hiz_tile instance $tile" }
}
foreach copy $copies {
  if {$copy ni $tiles} { problem "hiz_tile instance $copy is not among the copies that get the tile's SPEF" }
}
if {$problems} finish
elapsed "linked $leaves leaf instances"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One tile extraction serves every copy
checked parasitics {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}
elapsed "parasitics read"

# A driver without parasitics is timed on pin loads alone. The limit, 10
# unless set otherwise, allows for a few nets that extraction leaves out;
# a tile copy that missed its SPEF leaves tens of thousands.
set unannotated_limit $::env(UNANNOTATED_LIMIT)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $reports/${mode}_${corner}_unannotated.rpt w]
puts $report $annotation
close $report

set counts [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
  problem "report_parasitic_annotation gave no counts (see ${mode}_${corner}_unannotated.rpt)"
  finish
}

# Each listed driver, with its unannotated loads indented below it, is
# counted against its tile copy or the top. A driver whose net reaches no
# other pin (an unused input port) times nothing and is left out.
set owners [dict create top 0]
foreach tile $tiles { dict set owners $tile 0 }
set listed   0
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  incr listed
  set pin [get_pins -quiet $driver]
  if {[llength $pin]} {
    set net    [get_nets -quiet -of_objects $pin]
    set others -1
  } else {
    set net    [get_nets -quiet $driver]
    set others 0
  }
  if {[llength $net]} { incr others [llength [get_pins -quiet -of_objects $net]] }
  if {$others <= 0} {
    incr unloaded
    continue
  }
  set owner top
  if {[regexp {^([^/]+)/} $driver -> prefix] && $prefix in $copies} { set owner $prefix }
  dict incr owners $owner
}

set unannotated [expr {[dict get $counts unannotated] + [dict get $counts "partially unannotated"]}]
if {$listed != $unannotated} {
  problem "report_parasitic_annotation counted $unannotated drivers but listed $listed"
}
set unannotated [expr {$unannotated - $unloaded}]
if {$unannotated > $unannotated_limit} {
  set shares [lmap {owner count} $owners { if {!$count} continue; format "%s %d" $owner $count }]
  problem "$unannotated loaded drivers without parasitics, above the limit of $unannotated_limit ([join $shares {, }])"
}
if {$problems} finish

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The tile's own constraints hold only its port budgets, so the top's SDC
# alone constrains the flat design. The clock trees are built, so the
# port budgets count from the mean arrival at the registers of both
# levels. The SDC sets the output loads after the parasitics are read, and
# the top's SPEF is read again to time them.
set ::clock_tree_built 1
checked [file tail $sdc_file] {
  read_sdc $sdc_file
}
if {$problems} finish
elapsed "constraints read"

set_propagated_clock [all_clocks]
checked parasitics {
  read_spef $top_spef
}
elapsed "top parasitics read again"

# A bad input edits the linked netlist once everything is read
if {[info exists ::env(CASE_SCRIPT)] && $::env(CASE_SCRIPT) ne ""} {
  source $::env(CASE_SCRIPT)
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set worst      [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set violations [sta::endpoint_violation_count $side]
set endpoints  [sta::endpoint_count]
elapsed "timed"

report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin net} -digits 1 > $reports/${mode}_${corner}_paths.rpt
report_checks -path_delay $side -group_path_count 100 -format end -digits 1 \
  > $reports/${mode}_${corner}_endpoints.rpt

set report [open $reports/${mode}_${corner}_summary.rpt w]
puts $report [format "%-22s %s"       mode $mode]
puts $report [format "%-22s %s"       corner $corner]
puts $report [format "%-22s %d"       "leaf instances" $leaves]
puts $report [format "%-22s %d"       "drivers unannotated" $unannotated]
puts $report [format "%-22s %10.1f ps" "$check wns" $worst]
puts $report [format "%-22s %10.1f ps" "$check tns" $total]
puts $report [format "%-22s %d of %d" "$check violations" $violations $endpoints]
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts $report [format "%-22s %s" "budget reference" "[lindex [split $key ,] 0] at [lindex [split $key ,] 1]"]
}
close $report
puts [exec cat $reports/${mode}_${corner}_summary.rpt]

if {$endpoints == 0 || $worst > 1e20} {
  problem "no constrained path"
} elseif {$worst < 0} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 1 -sort_by_slack
  set worst_path [sta::redirect_string_end]
  set startpoint unknown
  set endpoint   unknown
  regexp {Startpoint: (\S+)} $worst_path -> startpoint
  regexp {Endpoint: (\S+)} $worst_path -> endpoint
  problem [format "%s slack %.1f ps from %s to %s, %d endpoints violated (see %s)" $check $worst \
    $startpoint $endpoint $violations ${mode}_${corner}_paths.rpt]
}

set summary [format "%s wns %.1f ps, %d endpoints, %d drivers unannotated" $check $worst $endpoints $unannotated]
finish
