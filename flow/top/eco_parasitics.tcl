# ============================================================================
# eco_parasitics.tcl  --  parasitics of a partly routed top
# ============================================================================
# The repair rounds and the delay cell recovery read databases in which
# some nets are routed and others have no wires (those that a round without
# detailed route changed, and those that repair makes).

# Extract the routed wires into SPEF. One corner of the kit's extraction
# rules serves both analysis corners, as in sign-off's parasitics; the
# caller defines it once a session (define_process_corner -ext_model_index
# 0 X).
proc extract_to_spef {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# The placement estimate of each database net in NETS, for the timer's
# delays. The caller has set the estimate's source (estimate_parasitics
# -placement) before reading any SPEF; read_spef clears every other net's
# estimate, so callers estimate again after each read.
proc estimate_nets {nets} {
  foreach net $nets {
    # The timer's net through one of its cell pins (a port's net may carry
    # another name than the port)
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      error "eco_parasitics: net [$net getName] to estimate joins no cell"
    }
    est::estimate_parasitic_net [get_nets -of_objects \
      [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  # The estimates reach the timer's delays only once these are recomputed
  sta::delays_invalid
  return [llength $nets]
}

# Nets without wires, timed as pin loads alone, hid the wire of an AND3x1
# (2.1 fF read, 12.7 fF routed) behind a delay cell of the shift round,
# whose path read +53.0 ps of setup in the round and -128.2 ps after its
# route (top-eco-probe-9). Each gets the estimate of its placement instead.
proc estimate_unrouted {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    lappend nets $net
  }
  set count [estimate_nets $nets]
  puts "eco_parasitics: $count nets without wires estimated from their placement"
  return $count
}
