source flow/setup.tcl
source flow/common.tcl
set_thread_count $threads
read_kit
read_verilog $build_dir/synth.v
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Memories by instance
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set name [lindex [split [$inst getName] .] end-1]
    set macro($name) $inst
    set width($name) [expr {[$master getWidth] / double($dbu)}]
    set height($name) [expr {[$master getHeight] / double($dbu)}]
  }
}
set memory_area 0.0
foreach name [array names macro] {
  set memory_area [expr {$memory_area + $width($name) * $height($name)}]
}

# Outline
# The derivative's cell area is the one measured after the clock tree and
# its repair (881,147 um2 with the RTL frozen), taken as 885,000 um2. Its
# rows hold no symbol buffer, and the core width is rounded to a whole
# number of TopMetal1 strap pairs plus the 10.8 um that the base leaves
# at its ends, so the last pair stands as close to the east edge.
if {$design eq "fulmar_mfa_acs8"} {
  set cell_area 885000.0
  set utilization 0.52
  set aspect 1.5
  set south_row {u_sample_0 u_survivor_0 u_survivor_1}
  set north_row {u_sample_3 u_survivor_2 u_survivor_3}
  set core_area [expr {$memory_area + $cell_area / $utilization}]
  set core_width [expr {round((sqrt($core_area * $aspect) - 10.8) / 75.6) * 75.6 + 10.8}]
  set core_width [expr {ceil($core_width / 0.48 - 1e-6) * 0.48}]
  set core_height [expr {ceil(($core_area / $core_width) / 3.78) * 3.78}]
  set margin_x 10.08
  set margin_y 11.34
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
} else {
  # The base's cell area is the one measured after the clock tree and its
  # repair (996,051 um2 with the RTL frozen), and the memory rows along the north
  # and south edges set the least width.
  set cell_area 1000000.0
  set utilization 0.52
  set aspect 1.5
  set south_row {u_sample_0 u_survivor_0 u_survivor_1 u_symbol_0}
  set north_row {u_sample_3 u_survivor_2 u_survivor_3 u_symbol_1}
  set row_width 0.0
  foreach name $south_row {
    set row_width [expr {$row_width + $width($name)}]
  }
  set core_area [expr {$memory_area + $cell_area / $utilization}]
  set core_width [expr {max(sqrt($core_area * $aspect), $row_width + 3 * 20.0)}]
  set core_width [expr {ceil($core_width / 0.48) * 0.48}]
  set core_height [expr {ceil($core_width / $aspect / 3.78) * 3.78}]
  set margin_x 10.08
  set margin_y 11.34
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_layout_rules

# Memories
# Every memory has its pins on its south edge, so R0 faces them south and
# MX north. The rows are flush with the core edges.
proc place_memory {name x y orient} {
  global macro margin_x margin_y
  set x [expr {round(($margin_x + $x) / 0.005) * 0.005}]
  set y [expr {round(($margin_y + $y) / 0.005) * 0.005}]
  place_macro -macro_name [$macro($name) getName] -location [list $x $y] -orientation $orient -exact
}

proc memory_box {name} {
  global macro dbu
  set box [$macro($name) getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

if {$design eq "fulmar_mfa_acs8"} {
  # The banks stand at the east end of their rows, 20 um apart, and the
  # gap beside the sample stores takes the rest of the width. The record
  # and symbol buffers stand in two rows at the east end of the middle
  # band, each with its record 60 um in from the core edge and its symbol
  # buffer 20 um west of it. The block stands 80 um below the north row,
  # whose banks keep a pin channel behind it, and its two rows face each
  # other across a 100 um channel that holds the record and symbol logic
  # and opens to the east pins. The main region is then one piece: west
  # of the block, and south of it along the whole south row.
  set x [expr {$core_width - $width(u_survivor_1) - 20.0 - $width(u_survivor_0)}]
  place_memory u_sample_0 0.0 0.0 MX
  place_memory u_sample_3 0.0 [expr {$core_height - $height(u_sample_3)}] R0
  place_memory u_survivor_0 $x 0.0 MX
  place_memory u_survivor_2 $x [expr {$core_height - $height(u_survivor_2)}] R0
  set x [expr {$core_width - $width(u_survivor_1)}]
  place_memory u_survivor_1 $x 0.0 MX
  place_memory u_survivor_3 $x [expr {$core_height - $height(u_survivor_3)}] R0

  set band 80.0
  set east_inset 60.0
  set record_channel 100.0
  set x [expr {$core_width - $width(u_record_0) - $east_inset}]
  set y1 [expr {$core_height - $height(u_survivor_3) - $band - $height(u_record_1)}]
  set y0 [expr {$y1 - $record_channel - $height(u_record_0)}]
  place_memory u_record_0 $x $y0 MX
  place_memory u_record_1 $x $y1 R0
  set x [expr {$x - 20.0 - $width(u_symbol_0)}]
  place_memory u_symbol_0 $x $y0 MX
  place_memory u_symbol_1 $x $y1 R0

  set sample_channel 80.0
  place_memory u_sample_1 0.0 [expr {$height(u_sample_0) + $sample_channel}] R0
  place_memory u_sample_2 0.0 [expr {$core_height - $height(u_sample_3) - $sample_channel - $height(u_sample_2)}] MX
} else {
  # The gaps between memories in a row are the 20 um of two halos, but for
  # the one beside the sample stores, which takes the rest of the width.
  # Channels A and B open into that gap.
  set gaps [list [expr {$core_width - $row_width - 40.0}] 20.0 20.0 0.0]
  set x 0.0
  foreach south $south_row north $north_row gap $gaps {
    place_memory $south $x 0.0 MX
    place_memory $north $x [expr {$core_height - $height($north)}] R0
    set x [expr {$x + $width($south) + $gap}]
  }

  # Sample pairs face each other across their channels in the west column
  set sample_channel 80.0
  place_memory u_sample_1 0.0 [expr {$height(u_sample_0) + $sample_channel}] R0
  place_memory u_sample_2 0.0 [expr {$core_height - $height(u_sample_3) - $sample_channel - $height(u_sample_2)}] MX

  # Record pair at the east edge
  # The macros block Metal2 and Metal4, so nothing routes north-south across
  # the pair. They stand 80 um off the rows, which leaves a pin channel for
  # the memories behind them and no room for logic there, and 60 um in from
  # the core edge, which leaves a corridor past them. The wide channel
  # between them holds the record logic.
  set band 80.0
  set east_inset 60.0
  set x [expr {$core_width - $width(u_record_0) - $east_inset}]
  place_memory u_record_0 $x [expr {$height(u_survivor_1) + $band}] MX
  place_memory u_record_1 $x [expr {$core_height - $height(u_survivor_3) - $band - $height(u_record_1)}] R0
}

# Halos on the edges without pins
# Rows beside the memories are cut, and the row band on the far side from
# the pins is blocked. Rows also keep 2 um from every memory edge, pin
# edges too. Closer, the first row's Metal1 rail came within 0.07 um of a
# record buffer's edge shapes (M1.b) and its well within 0.83 um of a
# memory's well (NW.b1).
set halo 20.0
set keep_out 2.0
cut_rows -halo_width_x $halo -halo_width_y $keep_out
foreach name [array names macro] {
  lassign [memory_box $name] x0 y0 x1 y1
  if {[$macro($name) getOrient] eq "R0"} {
    set y0 $y1
    set y1 [expr {min($y1 + $halo, $margin_y + $core_height)}]
  } else {
    set y1 $y0
    set y0 [expr {max($y0 - $halo, $margin_y)}]
  }
  set x0 [expr {max($x0 - $halo, $margin_x)}]
  set x1 [expr {min($x1 + $halo, $margin_x + $core_width)}]
  if {$y1 > $y0} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}

# Short rows
# Rows left in the gaps and the corridor beside the memories are too
# narrow for both strap nets to cross them, so they go.
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < 50 * $dbu} {
    odb::dbRow_destroy $row
  }
}

# Pin channels behind the record pair
# Only the 20 um of rows in front of the row memories' pins stay open, so
# that no logic lands between a record macro and a row. In the derivative
# only the north row has such a channel, and it reaches behind the symbol
# buffer too.
set open 20.0
lassign [memory_box u_record_0] x0 y0 x1 y1
if {$design ne "fulmar_mfa_acs8"} {
  create_blockage -region [list [expr {$x0 - $halo}] [expr {$margin_y + $height(u_survivor_1) + $open}] $x1 [expr {$y0 - $halo}]]
}
lassign [memory_box u_record_1] x0 y0 x1 y1
if {$design eq "fulmar_mfa_acs8"} {
  set x0 [lindex [memory_box u_symbol_1] 0]
}
create_blockage -region [list [expr {$x0 - $halo}] [expr {$y1 + $halo}] $x1 [expr {$margin_y + $core_height - $height(u_survivor_3) - $open}]]

# Pins
# Each group sits in the gap or channel mouth nearest its logic.
lassign [memory_box u_sample_1] - - - west_low
lassign [memory_box u_sample_2] - west_high - -
lassign [memory_box u_record_0] - - - east_low
lassign [memory_box u_record_1] - east_high - -
# The derivative's ring pins open west of the record block, in the gap
# between S3 and bank 2, since the gap between banks 2 and 3 opens onto
# the pin channel behind the block. Its clock, reset and scan pins take
# the gap between S0 and bank 0, the nearest to the middle of its main
# region, where the clock trunk ends.
if {$design eq "fulmar_mfa_acs8"} {
  lassign [memory_box u_sample_3] - - north_low -
  lassign [memory_box u_survivor_2] north_high - - -
  lassign [memory_box u_sample_0] - - south_low -
  lassign [memory_box u_survivor_0] south_high - - -
} else {
  lassign [memory_box u_survivor_2] - - north_low -
  lassign [memory_box u_survivor_3] north_high - - -
  lassign [memory_box u_survivor_0] - - south_low -
  lassign [memory_box u_survivor_1] south_high - - -
}
set_io_pin_constraint -pin_names [get_ports smp_*] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [get_ports {rec_* sym_*}] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names [get_ports ring_*] -region top:$north_low-$north_high
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_*}] -region bottom:$south_low-$south_high
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

write_db $build_dir/floorplan.odb
source scripts/density.tcl
