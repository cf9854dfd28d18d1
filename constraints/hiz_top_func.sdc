# ============================================================================
# hiz_top_func.sdc  --  hiz_top constraints, functional mode
# ============================================================================
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 909   [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode selects core_clk and ring_clk at the clock muxes, keeps the
# reset synchronizers in the path and leaves the clamps to the power
# controller.
set_case_analysis 0 [get_ports scan_mode]

# Functional operation holds scan_en low. Its tree reaches every register
# of the block, and the shift mode times it and the chains on scan_clk.
set_case_analysis 0 [get_ports scan_en]

# The tester's shift clock is held low outside scan.
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

# Quad input channels
set quad_inputs  [get_ports {quad*_valid quad*_data[*]}]
set quad_outputs [get_ports {quad*_ready}]
set_input_delay  {*}$core_outside -max 364 $quad_inputs
set_input_delay  {*}$core_outside -min 0   $quad_inputs
set_output_delay {*}$core_outside -max 364 $quad_outputs
set_output_delay {*}$core_outside -min 0   $quad_outputs

# Depth-cache read return
set dc_inputs [get_ports {dc*_rd_data[*]}]
set_input_delay  {*}$core_outside -max 410 $dc_inputs
set_input_delay  {*}$core_outside -min 0   $dc_inputs

# Depth-cache requests and writes
set dc_outputs [get_ports {dc*_rd_valid dc*_rd_addr[*] dc*_wr_*}]
set_output_delay {*}$core_outside -max 364 $dc_outputs
set_output_delay {*}$core_outside -min 0   $dc_outputs

# Visibility-buffer write channels
set vis_inputs  [get_ports {vis*_ready}]
set vis_outputs [get_ports {vis*_valid vis*_data[*]}]
set_input_delay  {*}$core_outside -max 455 $vis_inputs
set_input_delay  {*}$core_outside -min 0   $vis_inputs
set_output_delay {*}$core_outside -max 455 $vis_outputs
set_output_delay {*}$core_outside -min 0   $vis_outputs

# Scan data, held still by the tester outside scan. Chain 35 runs on the
# ring tree, so its pins are timed on ring_clk below.
set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 364 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 364 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# Scan data of the ring chain
set_input_delay  {*}$ring_outside -max 364 [get_ports {scan_in[35]}]
set_input_delay  {*}$ring_outside -min 0   [get_ports {scan_in[35]}]
set_output_delay {*}$ring_outside -max 364 [get_ports {scan_out[35]}]
set_output_delay {*}$ring_outside -min 0   [get_ports {scan_out[35]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# core_rst_n and ring_rst_n assert without a clock and release through the
# reset synchronizers. Each is bounded to one core period from its pin
# instead of a budget, and has no hold check.
# The bound counts from the clock's edge at the pin, so each input delay
# names its clock alone. Counted from a register's arrival (-reference_pin,
# as for the port budgets), the path started at that register's clock
# latency (704 ps at SS on top-route-13), which the bound's
# -ignore_clock_latency does not remove, and left about 205 ps from the pin
# (top-signoff-6: -29.1 ps at _23556_/B, 388 um from the core_rst_n pin).
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Clamp enable
# ----------------------------------------------------------------------------
# The enable's sources are the isolate flop and the core reset synchronizer,
# found in the fan-in of the tiles' idle clamps.
set idle_clamps    [get_pins {u_clamp*.u_idle.g_bit[0].u_clamp/B}]
if {![llength $idle_clamps]} {
  error "hiz_top_func.sdc: no idle clamps found"
}
set enable_sources {}
foreach start [get_fanin -to $idle_clamps -startpoints_only -flat] {
  if {[get_property $start direction] eq "input"} { lappend enable_sources $start }
}
if {[llength $enable_sources] != 2} {
  error "hiz_top_func.sdc: expected two clamp enable registers, found [llength $enable_sources]"
}
set clamp_enables [get_pins -of_objects [get_cells {u_clamp*.u_clamp}] -filter "lib_pin_name == B"]
if {![llength $clamp_enables]} {
  error "hiz_top_func.sdc: no clamp cells found"
}

# A clocked edge of the clamp enable never moves a clamp output. The isolate
# flop rises only after the drain, with every tile output at its idle value,
# and falls a cycle after the tile reset ends, before any quad is sent. The
# synchronizer's release leaves the enable set, since the isolate flop resets
# to 1. Paths from these two registers through the clamps are therefore
# false. The enable's asynchronous assertion starts at the core_rst_n pin
# and keeps the reset's bound. The assertion clamp_enable_at_rest in hiz_top
# holds every bench run to this.
set_false_path -from $enable_sources -through $clamp_enables

# ----------------------------------------------------------------------------
# Visibility outputs under reset
# ----------------------------------------------------------------------------
# Every visibility output is masked by the core reset, whose synchronizer is
# found as the one asynchronous register in the outputs' fan-in.
set vis_pins       [get_ports {vis*_valid vis*_data[*]}]
set reset_register {}
foreach start [get_fanin -to $vis_pins -startpoints_only -flat] {
  if {[get_property $start direction] ne "input"} continue
  if {[string match DFFASR* [get_property [$start instance] ref_name]]} { lappend reset_register $start }
}
if {[llength $reset_register] != 1} {
  error "hiz_top_func.sdc: expected one reset register before the visibility outputs, found [llength $reset_register]"
}

# The synchronizer's clocked release never moves a visibility output, since
# the output flops behind the mask are held at 0 by the same reset and are
# still 0 in the first cycle after it. Paths from the synchronizer to these
# pins are therefore false. The mask's asynchronous assertion starts at the
# core_rst_n pin and keeps the reset's bound.
set_false_path -from $reset_register -to $vis_pins

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing is a synchronizer input or a
# register that the commit handshake holds still, so each is bounded to one
# core period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
