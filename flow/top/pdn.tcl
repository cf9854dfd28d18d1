# ============================================================================
# pdn.tcl  --  hiz_top power grid and bump list
# ============================================================================

source $::env(ORFS_VARS)
source flow/top/m5_pairs.tcl
read_db $::env(INPUT_ODB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
foreach {name type} {VDD POWER VDD_TILE POWER VSS GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend tiles $inst }
}
set tile_pattern "^([join [lsort [lmap inst $tiles {$inst getName}]] |])\$"

# The tiles' VDD pins join the switchable rail, every other VDD pin the
# always-on rail. The first rule that matches a pin wins, so the tiles' rule
# comes first.
add_global_connection -net VDD_TILE -inst_pattern $tile_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VDD      -inst_pattern {.*}          -pin_pattern {^VDD$} -power
add_global_connection -net VSS      -inst_pattern {.*}          -pin_pattern {^VSS$} -ground
global_connect

foreach inst $tiles {
  set net [[$inst findITerm VDD] getNet]
  if {$net eq "NULL" || [$net getName] ne "VDD_TILE"} {
    error "pdn: [$inst getName] VDD is not on VDD_TILE"
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TILE

# ----------------------------------------------------------------------------
# Floorplan geometry
# ----------------------------------------------------------------------------
set spine_bottom 0.0
set spine_top    $die_height
foreach inst $tiles {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
    set south_bottom [ord::dbu_to_microns [$box yMin]]
  } else {
    set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
    set north_top [ord::dbu_to_microns [$box yMax]]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# Stripe offsets count from the core's lower left corner
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Tile pitch and the first gap's centre (flow/top/m5_pairs.tcl)
lassign [m5_pair_phase $block] tile_pitch gap_middle

# Result band: the widest stretch of the tile's edge, on the spine side,
# without M6 supply pins. Its interior carries the row's M8 straps.
set master [[lindex $tiles 0] getMaster]
set tile_height [ord::dbu_to_microns [$master getHeight]]
set pin_spans {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      lappend pin_spans [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
set pin_spans [lsort -real -index 0 $pin_spans]
set band_low  0.0
set band_high 0.0
for {set index 1} {$index < [llength $pin_spans]} {incr index} {
  set low  [lindex $pin_spans [expr {$index - 1}] 1]
  set high [lindex $pin_spans $index 0]
  if {$high - $low > $band_high - $band_low} {
    set band_low  $low
    set band_high $high
  }
}
puts [format "pdn: tile supply-free band %.3f to %.3f um from the tile origin" $band_low $band_high]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Square array at the 50 um pitch: its columns over the middle of the west
# strip and every 50 um east of it, its rows on the spine's middle and every
# 50 um north and south of it, so no two bumps stand closer than 50 um. The
# grid's M9 columns stand every 25 um from the west strip's middle, and every
# other one carries bumps. The die is 21 column steps and one strip wide, so
# the east strip's column carries none: its cells take VDD through the
# spine's M8 pairs from the VDD bump 25 um west of it, and VSS through the
# strips' M8 pairs. The pads over the west strip reach past the block's edge
# by up to half a strip; the bump array belongs to the chip above the block.
# In the west strip's column the rails alternate from row to row (VDD and
# VSS). Elsewhere the array's columns hold VSS and VDD_TILE over the tile
# rows in turn from west to east, with VDD over the spine in the VDD_TILE
# columns (100 um apart). The column nearest a tile's middle, where it is
# one of the array's, is the exception, with VDD_TILE and VSS in turn along
# the column, and VDD over the spine where its place puts VDD there, else
# VSS: the spine draws no VDD_TILE, and its east end, 150 um from the next
# VSS bump over the spine, read 2.02% of VSS drop in sign-off with a
# VDD_TILE bump there (top-signoff-11).
set bump_pitch 50.0
set bump_step  [expr {$bump_pitch / 2}]
set bump_pad   16.0
set tiles_west $die_width
foreach inst $tiles {
  set tiles_west [expr {min($tiles_west, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
}
set strip_west_middle [expr {($core_x + $tiles_west) / 2}]
set columns    [expr {int(floor(($die_width - 2 * $strip_west_middle) / $bump_step + 1e-6)) + 1}]
set bump_x0    $strip_west_middle
set row_reach  [expr {int(floor((min($spine_middle, $die_height - $spine_middle) - $bump_pad / 2) / $bump_step))}]
set last_column [expr {$columns - 1}]
if {abs(($die_width - ($bump_x0 + $last_column * $bump_step)) - $bump_x0) > 1.0} {
  error "pdn: the bump columns do not reach over both strips ([expr {$bump_x0 + $last_column * $bump_step}] um on a die of $die_width um)"
}

# Tile middle columns
set middle_columns [dict create]
foreach inst $tiles {
  set box [$inst getBBox]
  set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set middle_columns [expr {round(($middle - $bump_x0) / $bump_step)}] $middle
}

# Columns stand every half pitch (25 um): the bumps on the even ones, 50 um
# apart, and straps on every one. Over the spine, VDD is carried by the
# columns every 100 um and by the column 25 um before each of them.
proc bump_column {column} { expr {$column % 2 == 0} }
proc spine_vdd_column {column} { expr {$column % 4 == 0 || $column % 4 == 3} }

set bumps {}
for {set row [expr {-$row_reach}]} {$row <= $row_reach} {incr row 2} {
  set y [expr {$spine_middle + $row * $bump_step}]
  set over_spine [expr {$y > $spine_bottom && $y < $spine_top}]
  for {set column 0} {$column < $columns} {incr column} {
    if {![bump_column $column]} continue
    set x [expr {$bump_x0 + $column * $bump_step}]
    if {$column == 0 || $column == $last_column} {
      set net [expr {(($row + $row_reach) / 2) % 2 ? "VSS" : "VDD"}]
    } elseif {[dict exists $middle_columns $column]} {
      set net [expr {(($row + $row_reach) / 2) % 2 ? "VSS" : "VDD_TILE"}]
      if {$over_spine} { set net [expr {$column % 4 == 0 ? "VDD" : "VSS"}] }
    } else {
      switch [expr {$column % 4}] {
        0 - 3 { set net [expr {$over_spine ? "VDD" : "VDD_TILE"}] }
        1 - 2 { set net VSS }
      }
    }
    lappend bumps [list $net $x $y]
  }
}

set array_xs [lsort -real -unique [lmap bump $bumps {lindex $bump 1}]]
set array_ys [lsort -real -unique [lmap bump $bumps {lindex $bump 2}]]
puts [format "pdn: bump array of %d columns from x %.3f to %.3f um and %d rows from y %.3f to %.3f um" \
  [llength $array_xs] [lindex $array_xs 0] [lindex $array_xs end] \
  [llength $array_ys] [lindex $array_ys 0] [lindex $array_ys end]]

# No two bumps closer than the pitch
foreach first $bumps {
  foreach second $bumps {
    if {$first eq $second} continue
    set distance [expr {hypot([lindex $first 1] - [lindex $second 1], [lindex $first 2] - [lindex $second 2])}]
    if {$distance < $bump_pitch - 1e-6} {
      error "pdn: bumps at ([lrange $first 1 2]) and ([lrange $second 1 2]) stand [format %.1f $distance] um apart"
    }
  }
}

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}

# M5 pairs every sixteenth of the tile pitch, phased so that one pair runs
# down the middle of every gap between tiles and of the west and east strips
# (widths in flow/top/m5_pairs.tcl).
set m5_pitch   [expr {$tile_pitch / 16}]
set m5_offset  [expr {fmod($gap_middle - $m5_width / 2 - $m5_spacing / 2 - $core_x, $m5_pitch)}]
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset -nets {VDD VSS}

# M8 pairs along the outer strips and the spine, and over each row's result
# band, where no tile pin needs a via stack through M8. Straps of 1 um and
# wider need 1 um spacing on M8 and M9, narrower ones 0.5 um. Each region is
# one stripe set: separate sets that share a region cut each other back.
# A set's offset names its first strap's centre, and pdngen wants that
# offset plus the set's full pitch inside the core.
proc m8_set {low high width spacing nets} {
  upvar core_y core_y
  set pitch [expr {2 * ($width + $spacing)}]
  set count [expr {int(floor(($high - $low + $spacing) / $pitch))}]
  if {$count < 1} {
    error "pdn: no M8 pair fits between $low and $high um"
  }
  add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing \
    -offset [expr {$low + $width / 2 - $core_y}] -pitch $pitch \
    -number_of_straps $count -nets $nets
  return $count
}

# Rows beside the tiles start this far from their edges
set halo_y $die_height
set first [[lindex $tiles 0] getBBox]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [$first xMin] || [$box xMin] >= [$first xMax]} continue
  set low [ord::dbu_to_microns [$box yMin]]
  if {$low >= $north_top} { set halo_y [expr {min($halo_y, $low - $north_top)}] }
}
puts [format "pdn: rows start %.3f um beyond the tiles" $halo_y]

# The M5 pieces beside a tile end where its rows end. An M8 strap edge just
# inside such an end loses its via stacks, so every set keeps 0.3 um clear
# of them or covers them by 0.2 um.
set m8_width   1.6
set m8_spacing 1.0
set band_margin 1.0

# One narrow pair along each outer strip, from the core edge to just over the
# tile halo
set outer_low   [expr {$core_y + 0.15}]
set outer_high  [expr {$south_bottom - $halo_y + 0.2}]
set outer_width [expr {min(($outer_high - $outer_low - 0.5) / 2, ($core_top - ($north_top + $halo_y - 0.2) - 0.5) / 2.5, 0.996)}]
set outer_width [expr {floor($outer_width / 0.004) * 0.004}]
m8_set $outer_low $outer_high $outer_width 0.5 {VDD VSS}
m8_set [expr {$north_top + $halo_y - 0.2}] [expr {$core_top - 0.15}] $outer_width 0.5 {VSS VDD}

# Pairs along the spine, between the two tile rows' halos
set spine_low   [expr {$spine_bottom + $halo_y + 0.3}]
set spine_high  [expr {$spine_top - $halo_y - 0.3}]
set spine_width [expr {min($m8_width, floor(($spine_high - $spine_low - 3 * $m8_spacing) / 4 / 0.004) * 0.004)}]
set spine_pairs [m8_set $spine_low $spine_high $spine_width $m8_spacing {VDD VSS}]

puts "pdn: $spine_pairs M8 pairs along the spine"

# Pairs across the west and east strips beside each tile row, outside the
# row's result band (whose VDD_TILE straps cross the gaps below). The core
# grid stops at the tiles, so these fall in the strips and the gaps alone,
# where they join the strips' M5 to the M9 straps under the strips' bumps.
set band_rows {}
set strip_pairs 0
foreach {row_low row_high band_side} [list $south_bottom $spine_bottom top $spine_top $north_top bottom] {
  set tile_band_low  [expr {$band_side eq "top" ? $row_high - $band_high : $row_low + $band_low}]
  set tile_band_high [expr {$band_side eq "top" ? $row_high - $band_low : $row_low + $band_high}]
  lappend band_rows [list $tile_band_low $tile_band_high]
  if {$band_side eq "top"} {
    set low  [expr {$row_low + 2.0}]
    set high [expr {$tile_band_low - 2.0}]
  } else {
    set low  [expr {$tile_band_high + 2.0}]
    set high [expr {$row_high - 2.0}]
  }
  incr strip_pairs [m8_set $low $high $m8_width $m8_spacing {VDD VSS}]
}
puts "pdn: $strip_pairs M8 pairs across the strips"

# Pairs across the strips and gaps at the height of each row's result band,
# in the band's VSS slots between the bridged VDD_TILE straps (drawn below),
# VDD and VSS in turn. Without them the strips' M5 carried the band's cells
# over 22 um from the nearest M8 strap (top-signoff-4: VDD 4.78% at y 87.5
# um in the west strip, VSS 4.54% under its own bump there).
set slot_pitch [expr {2 * ($m8_width + $m8_spacing)}]
set band_slots 0
foreach {row_low band_side} [list $south_bottom top [expr {$spine_top}] bottom] {
  if {$band_side eq "top"} {
    set low [expr {$row_low + $tile_height - $band_high + $band_margin}]
  } else {
    set low [expr {$row_low + $band_low + $band_margin + $m8_width + $m8_spacing}]
  }
  set slots [expr {int(floor(($band_high - $band_low - 2 * $band_margin + $m8_spacing) / $slot_pitch))}]
  set high  [expr {$low + ($slots - 1) * $slot_pitch + $m8_width + 0.1}]
  incr band_slots [m8_set $low $high $m8_width [expr {$slot_pitch - $m8_width}] {VDD VSS}]
}
puts "pdn: $band_slots M8 pairs across the strips at the result bands"

# M9 straps in every 25 um column. M9 is thin in sign-off's resistances
# (about 0.4 ohm a square), so one 1.6 um strap a rail dropped about 6 ohm
# over the 25 um between a bump row and the next, and each rail's drop
# stood at twice the top's share (top-signoff-3: VDD 4.36%, VSS 4.16%,
# VDD_TILE 3.83%). M9 carries no signal, and a strap may be at most 2 um
# wide (M9.W.5), so each rail takes several 2 um straps 2.5 um apart
# (pdngen drops a strap within 2 um of the one before it) within the room
# its column leaves:
# - a VSS column: three straps, 11 um across;
# - an array column that holds VDD over the spine and VDD_TILE over the
#   tiles: two straps of each, VDD_TILE on the column and 4.5 um west of it,
#   VDD 4.5 and 9 um east of it (a strap 7 um west of the column between
#   tiles 2 and 3 left pdngen an M8 channel it could not repair, PDN-0179);
# - a column between the array's that holds VDD over the spine: two straps
#   of each, 16 um across;
# - a tile's middle column: four straps, 15.5 um across, VDD_TILE over the
#   middle and VSS and VDD_TILE in turn from it, with the strap farthest
#   from the middle on VDD where the column holds VDD over the spine;
# - a strip's column: VDD on the column and 4.5 um from it towards the
#   block's edge, VSS 4.5 um from it towards the tiles. pdngen wants a
#   strap's offset (its centre) plus its whole width within the die from the
#   core's edge, so the east strip's three straps stand 0.5 um further west.
set m9_width 2.0
set m9_straps {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$bump_x0 + $column * $bump_step}]
  if {$column == 0} {
    foreach dx {-4.5 0.0} { lappend m9_straps [list VDD [expr {$x + $dx}]] }
    lappend m9_straps [list VSS [expr {$x + 4.5}]]
    continue
  }
  if {$column == $last_column} {
    lappend m9_straps [list VSS [expr {$x - 0.52 - 4.5}]]
    foreach dx {0.0 4.5} { lappend m9_straps [list VDD [expr {$x - 0.52 + $dx}]] }
    continue
  }
  if {[dict exists $middle_columns $column]} {
    set middle [dict get $middle_columns $column]
    set offsets {-6.75 -2.25 2.25 6.75}
    set over_middle 0
    for {set index 1} {$index < 4} {incr index} {
      if {abs($x + [lindex $offsets $index] - $middle) < abs($x + [lindex $offsets $over_middle] - $middle)} { set over_middle $index }
    }
    set farthest [expr {$middle > $x ? 0 : 3}]
    for {set index 0} {$index < 4} {incr index} {
      set net [expr {($index - $over_middle) % 2 ? "VSS" : "VDD_TILE"}]
      if {[spine_vdd_column $column] && $index == $farthest} { set net VDD }
      lappend m9_straps [list $net [expr {$x + [lindex $offsets $index]}]]
    }
    # A middle under the column's outer strap has VSS on one side only, so
    # one more VSS strap stands beyond it, fed through the tile's M8 straps.
    if {$over_middle == 0 || $over_middle == 3} {
      set outer [expr {$x + [lindex $offsets $over_middle] + ($over_middle == 0 ? -4.5 : 4.5)}]
      lappend m9_straps [list VSS $outer]
    }
    continue
  }
  if {$column % 4 == 3} {
    foreach dx {-7.0 -2.5} { lappend m9_straps [list VDD_TILE [expr {$x + $dx}]] }
    foreach dx {2.5 7.0}   { lappend m9_straps [list VDD [expr {$x + $dx}]] }
  } elseif {$column % 4 == 0} {
    foreach dx {-4.5 0.0} { lappend m9_straps [list VDD_TILE [expr {$x + $dx}]] }
    foreach dx {4.5 9.0}  { lappend m9_straps [list VDD [expr {$x + $dx}]] }
  } else {
    foreach dx {-4.5 0.0 4.5} { lappend m9_straps [list VSS [expr {$x + $dx}]] }
  }
}

# VDD_TILE and VSS straps at each tile's middle. Sign-off draws a tile's
# whole current from its M6 pins at the tile's middle, and an M6 pin is
# 0.29 um wide (1.3 ohm a um), so both rails need a via stack within a few
# um of it. With one rail there, the other read 3.1% on VDD_TILE (u_tile2)
# and 3.3% on VSS (u_tile5) on top-route-8's database.
foreach inst $tiles {
  set box [$inst getBBox]
  set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  foreach net {VDD_TILE VSS} {
    set distance $die_width
    foreach strap $m9_straps {
      if {[lindex $strap 0] eq $net} { set distance [expr {min($distance, abs([lindex $strap 1] - $middle))}] }
    }
    puts [format "pdn: [$inst getName] %s strap %.2f um from the middle" $net $distance]
    if {$distance > 4.6} {
      error "pdn: no $net strap stands near the middle of [$inst getName]"
    }
  }
}

# Strap spacing
set strap_positions [lsort -real [lmap strap $m9_straps {lindex $strap 1}]]
for {set index 1} {$index < [llength $strap_positions]} {incr index} {
  set west [lindex $strap_positions [expr {$index - 1}]]
  set east [lindex $strap_positions $index]
  if {$east - $west < $m9_width + 2.5 - 1e-6} {
    error "pdn: M9 straps at $west and $east um stand closer than pdngen keeps"
  }
}
set core_right [ord::dbu_to_microns [$core xMax]]
foreach strap $m9_straps {
  lassign $strap net x
  if {$x - $m9_width / 2 < $core_x || $x + $m9_width / 2 > $core_right} {
    error "pdn: M9 strap of $net at $x um leaves the core"
  }
  add_pdn_stripe -grid top -layer M9 -width $m9_width -offset [expr {$x - $core_x}] \
    -pitch $die_width -number_of_straps 1 -nets $net -allow_out_of_core
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default V6 array in these stacks breaks the cut spacing rule. The
# stack's M6 pad takes the M8 strap's width across, and M6 may be at most
# 0.64 um wide in that direction (top-signoff-3: 553 pads over it, M6.W.2),
# so the array keeps at most eight rows: 7 x 0.078 + 0.032 = 0.578 um, which
# is no even multiple of M6's minimum width either (M6.W.3).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# The default M8 to M9 via array fails the wire check, and 0.114 um cut pitch
# passes it
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tile grids
# ----------------------------------------------------------------------------
# The M9 straps drop through M7 and M8 onto the tiles' M6 supply pins. The
# default V6 array breaks the cut spacing rule, so its pitch is widened, to
# 0.114 um, since the same pitch serves the stack's V8 cuts, which need
# 0.057 um between them (top-signoff-3 at 0.078 um: 12,423 V8.S.1-2). The
# stack's M7 pad takes the M9 strap's width across, and M7 may be at most
# 0.64 um wide in that direction (M7.W.2), so the array keeps at most six
# columns: 5 x 0.114 + 0.032 = 0.602 um.
# Over each row's result band, clear of the tile pins, M8 pairs join the M9
# straps across the row. The core grid makes no shapes over a macro, so these
# belong to one macro grid per orientation, with offsets from the tile's
# lower edge. The band lies at the bottom of an R0 tile and at the top of an
# MX one.
set band_span   [expr {$band_high - $band_low - 2 * $band_margin}]
set band_pitch  [expr {2 * ($m8_width + $m8_spacing)}]
set band_pairs  [expr {int(floor(($band_span + $m8_spacing) / $band_pitch))}]

# M8 straps over the tiles, one in each space between two pin pairs,
# VDD_TILE and VSS in turn. They join the M9 straps across each tile, so a
# middle strap with no bump of its rail over it is still fed. They keep
# 1.35 um clear of the pins and their via stacks.
set mesh_width 2.0
set mesh_centres {}
set mesh_nets {}
for {set index 1} {$index < [llength $pin_spans]} {incr index} {
  set low  [lindex $pin_spans [expr {$index - 1}] 1]
  set high [lindex $pin_spans $index 0]
  if {$high - $low < $mesh_width + 2 * $m8_spacing || ($low >= $band_low && $high <= $band_high)} continue
  lappend mesh_centres [expr {($low + $high) / 2}]
  lappend mesh_nets [expr {[llength $mesh_centres] % 2 ? "VDD_TILE" : "VSS"}]
}

foreach orient {R0 MX} {
  set names [lmap inst $tiles {expr {[$inst getOrient] eq $orient ? [$inst getName] : [continue]}}]
  if {$orient eq "R0"} {
    set low  [expr {$band_low + $band_margin}]
    set nets {VDD_TILE VSS}
  } else {
    set low  [expr {$tile_height - $band_high + $band_margin}]
    set nets {VSS VDD_TILE}
  }
  define_pdn_grid -name tiles_$orient -macro -instances $names -grid_over_boundary \
    -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid tiles_$orient -layer M8 -width $m8_width -spacing $m8_spacing \
    -offset [expr {$low + $m8_width / 2}] -pitch $band_pitch -number_of_straps $band_pairs -nets $nets
  foreach centre $mesh_centres net $mesh_nets {
    set offset [expr {$orient eq "R0" ? $centre : $tile_height - $centre}]
    add_pdn_stripe -grid tiles_$orient -layer M8 -width $mesh_width -offset $offset \
      -pitch $band_pitch -number_of_straps 1 -nets $net
  }
  add_pdn_connect -grid tiles_$orient -layers {M6 M9} -cut_pitch 0.114 -max_columns 6 \
    -dont_use_vias M7_M6widePWR1p152
  add_pdn_connect -grid tiles_$orient -layers {M8 M9} -cut_pitch 0.114
}
puts "pdn: $band_pairs M8 pairs over each result band, [llength $mesh_centres] M8 straps over the rest of each tile"

pdngen

# ----------------------------------------------------------------------------
# VDD_TILE across the gaps
# ----------------------------------------------------------------------------
# pdngen trims each tile's band straps to its outermost M9 straps, so the
# rail's columns met only through the bumps (top-signoff-1: VDD_TILE in four
# pieces). Each band strap is drawn again from the row's first tile to its
# last, across the gaps, where no other M8 shape lies at the band's height.
# The straps over the rest of the tile stay as drawn, since the gaps carry
# the strips' M8 pairs at their heights.
set dbu [$block getDbUnitsPerMicron]
set tile_net [$block findNet VDD_TILE]
set spans [dict create]
foreach swire [$tile_net getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
    if {[$wire getDX] < 10 * $dbu} continue
    set in_band 0
    foreach band $band_rows {
      lassign $band band_bottom band_top
      if {[$wire yMin] >= $band_bottom * $dbu && [$wire yMax] <= $band_top * $dbu} { set in_band 1 }
    }
    if {!$in_band} continue
    set key [list [$wire yMin] [$wire yMax]]
    if {[dict exists $spans $key]} {
      lassign [dict get $spans $key] low high
      dict set spans $key [list [expr {min($low, [$wire xMin])}] [expr {max($high, [$wire xMax])}]]
    } else {
      dict set spans $key [list [$wire xMin] [$wire xMax]]
    }
  }
}
set bridge [odb::dbSWire_create $tile_net ROUTED]
set m8 [[$block getTech] findLayer M8]
set bridged 0
dict for {key span} $spans {
  lassign $key y_low y_high
  lassign $span x_low x_high
  odb::dbSBox_create $bridge $m8 $x_low $y_low $x_high $y_high STRIPE
  incr bridged
}
if {$bridged == 0} {
  error "pdn: no VDD_TILE band straps found to join"
}
puts "pdn: $bridged VDD_TILE band straps joined across the gaps"

# ----------------------------------------------------------------------------
# Grid check
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, so any drop analysis of this
# grid stops (PSM-0021) until set_layer_rc gives them the extraction rules'
# 8.4e-3 and 8.9e-3. The connectivity check below needs no resistance.

# The cells are not placed yet, so only the grid's own shapes and the tiles
# are checked. Each tile's switched rail is fed by its own bumps, so VDD_TILE
# is checked tile by tile, for via stacks onto its pins and a bump over it.
foreach net {VDD VSS VDD_TILE} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

foreach inst $tiles {
  set box [$inst getBBox]
  set stacks 0
  foreach swire [[$block findNet VDD_TILE] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL"} { set via [$wire getTechVia] }
      if {[[$via getBottomLayer] getName] ne "M6"} continue
      if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
          [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} { incr stacks }
    }
  }
  set fed 0
  foreach bump $bumps {
    lassign $bump net x y
    if {$net eq "VDD_TILE" && [ord::microns_to_dbu $x] > [$box xMin] && [ord::microns_to_dbu $x] < [$box xMax] &&
        [ord::microns_to_dbu $y] > [$box yMin] && [ord::microns_to_dbu $y] < [$box yMax]} { incr fed }
  }
  puts "pdn: [$inst getName] VDD_TILE via stacks $stacks, bumps $fed"
  if {$stacks == 0 || $fed == 0} {
    error "pdn: [$inst getName] is not fed on VDD_TILE"
  }

  # pdngen can leave out a strap without a word, so each M8 strap over
  # the tile is looked for
  set missing 0
  foreach centre $mesh_centres net $mesh_nets {
    set local [expr {[$inst getOrient] eq "MX" ? $tile_height - $centre : $centre}]
    set y [expr {[$box yMin] + [ord::microns_to_dbu $local]}]
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
        if {abs(([$wire yMin] + [$wire yMax]) / 2 - $y) <= 1 && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin]} { set found 1 }
      }
    }
    if {!$found} { incr missing }
  }
  if {$missing} {
    error "pdn: [$inst getName] lacks $missing of its [llength $mesh_centres] M8 straps"
  }
}

# ----------------------------------------------------------------------------
# Bump list
# ----------------------------------------------------------------------------
# Feed points on the bump's M9 straps, within its 16 um pad: four rows on
# each strap of its rail under the pad, where pdngen drew that strap (it
# ends a strap at its last via, so a bump row near the die's edge can
# overhang it: sign-off stops on a point that lies on no wire).
set m9_shapes [dict create VDD {} VDD_TILE {} VSS {}]
foreach net {VDD VDD_TILE VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend m9_shapes $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
proc on_m9 {shapes x y} {
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  foreach box $shapes {
    lassign $box x0 y0 x1 y1
    if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} { return 1 }
  }
  return 0
}
set feeds [dict create VDD {} VDD_TILE {} VSS {}]
set dropped 0
foreach bump $bumps {
  lassign $bump net x y
  set under {}
  foreach strap $m9_straps {
    lassign $strap strap_net strap_x
    if {$strap_net eq $net && abs($strap_x - $x) <= $bump_pad / 2 - $m9_width / 2} { lappend under $strap_x }
  }
  if {![llength $under]} {
    error "pdn: bump $net at $x $y has no strap of its rail under it"
  }
  set points 0
  foreach strap_x $under {
    foreach dy {-6.0 -2.0 2.0 6.0} {
      if {![on_m9 [dict get $m9_shapes $net] $strap_x [expr {$y + $dy}]]} {
        incr dropped
        continue
      }
      dict lappend feeds $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
      incr points
    }
  }
  if {$points == 0} {
    error "pdn: bump $net at $x $y has no feed point on its straps"
  }
}
puts "pdn: $dropped feed points off the straps' drawn ends left out"

set file [open $::env(BUMP_FILE) w]
puts $file "# [string repeat = 76]"
puts $file "# [file tail $::env(BUMP_FILE)]  --  hiz_top bump feed points, generated"
puts $file "# [string repeat = 76]"
puts $file "# Written by flow/top/pdn.tcl from the floorplan and not edited by hand."
puts $file "# Each point is a layer and x, y in um on the strap under a bump."
puts $file ""
puts $file "\[power\]"
dict for {net points} $feeds {
  puts $file "sources.$net = \["
  puts $file "  [join $points ",\n  "],"
  puts $file "\]"
}
close $file

set counts [lmap net {VDD VDD_TILE VSS} {llength [lsearch -all -index 0 $bumps $net]}]
puts "pdn: bumps VDD [lindex $counts 0]  VDD_TILE [lindex $counts 1]  VSS [lindex $counts 2]"

write_db $::env(OUTPUT_ODB)
