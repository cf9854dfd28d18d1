# ============================================================================
# power.upf  --  hiz_top power domains, supplies and isolation
# ============================================================================

upf_version 2.1

# ----------------------------------------------------------------------------
# Power domains
# ----------------------------------------------------------------------------
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

create_power_domain PD_TOP  -include_scope
create_power_domain PD_TILE -elements $tiles

# ----------------------------------------------------------------------------
# Supply ports and nets
# ----------------------------------------------------------------------------
create_supply_port VDD      -direction in
create_supply_port VDD_TILE -direction in
create_supply_port VSS      -direction in

create_supply_net VDD
create_supply_net VDD_TILE
create_supply_net VSS

connect_supply_net VDD      -ports VDD
connect_supply_net VDD_TILE -ports VDD_TILE
connect_supply_net VSS      -ports VSS

set_domain_supply_net PD_TOP  -primary_power_net VDD      -primary_ground_net VSS
set_domain_supply_net PD_TILE -primary_power_net VDD_TILE -primary_ground_net VSS

# ----------------------------------------------------------------------------
# Supply states
# ----------------------------------------------------------------------------
# VDD_TILE is switched off the die, by the board regulator that serves the
# tile rails of every unit, so the block holds no switch cell and the rail
# enters through its own supply port with an OFF state. Both rails run at the
# kit's core voltage, so no level shifter is needed.
add_port_state VDD      -state {ON 0.63 0.70 0.77}
add_port_state VDD_TILE -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS      -state {GND 0.00}

create_pst hiz_top_pst -supplies         {VDD VDD_TILE VSS}
add_pst_state RUN       -pst hiz_top_pst -state {ON  ON  GND}
add_pst_state TILES_OFF -pst hiz_top_pst -state {ON  OFF GND}

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------
# The clamps are kit cells instantiated in the RTL, one per tile output bit,
# so each strategy names its cells instead of letting a tool insert them.
# Their enable is the power controller's isolate output, which is also set
# while the core is in reset and is held low in scan_mode.

# Clamped to 0, widths at LANES = 8
set zero_outputs {
  link_credit       1
  res_valid         1
  res_data          96
  dc_rd_valid       1
  dc_rd_addr        25
  dc_wr_valid       1
  dc_wr_addr        25
  dc_wr_depth_en    8
  dc_wr_stencil_en  8
  dc_wr_data        256
  scan_out          4
}

# Clamp instances and the tile ports they isolate
set zero_clamps {}
set one_clamps  {}
set idle_ports  {}
foreach tile $tiles {
  set clamp [string map {u_tile u_clamp} $tile]
  foreach {output width} $zero_outputs {
    for {set bit 0} {$bit < $width} {incr bit} {
      set port [expr {$width == 1 ? "$tile/$output" : "$tile/$output\[$bit\]"}]
      lappend zero_clamps [list "$clamp/u_$output/g_bit\[$bit\]/u_clamp" $port]
    }
  }
  lappend one_clamps [list "$clamp/u_idle/g_bit\[0\]/u_clamp" $tile/idle]
  lappend idle_ports $tile/idle
}

# AND2x2 clamps to 0 on every valid, credit, address, data and scan output
set_isolation iso_tile_zero -domain PD_TILE \
  -applies_to           outputs \
  -exclude_elements     $idle_ports \
  -isolation_power_net  VDD \
  -isolation_ground_net VSS \
  -clamp_value          0 \
  -isolation_signal     isolate \
  -isolation_sense      high \
  -location             parent \
  -instance             $zero_clamps

# OR2x2 clamp to 1 on idle, so an isolated tile reads as idle
set_isolation iso_tile_one -domain PD_TILE \
  -elements             $idle_ports \
  -isolation_power_net  VDD \
  -isolation_ground_net VSS \
  -clamp_value          1 \
  -isolation_signal     isolate \
  -isolation_sense      high \
  -location             parent \
  -instance             $one_clamps
